source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary grt

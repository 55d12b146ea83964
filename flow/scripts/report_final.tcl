# The stock report reads the SPEF for one corner only, which leaves fast-corner
# hold a few ps off. Each corner reads it here.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary final

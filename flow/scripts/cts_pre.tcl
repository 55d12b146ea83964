source $::env(FLOW_SCRIPTS)/dont_use.tcl

# CLOCK WIRES
# The tree runs on M4 to M6, so its wires are estimated on M5, not at the
# platform's mean of all layers (51 against 19 mohm/um).
set_wire_rc -clock -layer M5

# The tree builder weighs the data paths, which have no wires until they are
# estimated. Without this the lane's tree came out 110 ps later.
estimate_parasitics -placement

# TREE CELLS
# The flow's tree arguments replace its cell list, so the list joins them here.
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  set ::env(CTS_ARGS) [concat [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}] -buf_list [list $::env(CTS_BUF_LIST)]]
}

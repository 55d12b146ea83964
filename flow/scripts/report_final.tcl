# The stock report reads the SPEF for one corner only, which leaves fast-corner
# hold a few ps off. Each corner reads it here.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# The stage's constraints name the reference register that the tree step
# chose on estimated wires. They are read again on the extracted wires, so
# that the port budgets count from the routed mean, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary final

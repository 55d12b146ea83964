# ROUTED REPAIR
# The last setup and hold misses are mended on the routed database against
# extracted wires. The cells are those of the flow, and the new ones are
# placed, routed and filled again.
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# REFERENCE REGISTER
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read, so the routed wires are
# extracted first. Without them the choice in lane-28 clocked 4.8 ps ahead
# of the mean at SS, and the repair read the inputs' setup that much better
# than sign-off.
set spef [file join $::env(REPORTS_DIR) eco_in.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# PORT BUFFERS
# Sign-off wants a buffer between each switching port and the logic. Setup
# repair may have taken one out, so any input whose net reaches logic gets
# its buffer back here, ahead of the repair that routes it.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
  utl::info FLW 906 "Port buffer put back on [$bterm getName]."
}
detailed_placement
global_route -end_incremental

source $::env(ECO_REPAIR)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary eco
write_db $::env(ECO_DB_OUT)

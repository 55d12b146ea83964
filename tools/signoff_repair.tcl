# REPAIR ON SIGN-OFF'S PARASITICS
# The last rounds read the routed top as OpenROAD extracts it for sign-off
# (flow/scripts/signoff_parasitics.tcl). On the routed top of top-158 that
# reading gave setup -28.2 ps and hold -7.4 ps, as sign-off did, where
# laypnr's own extraction gave -25.7 and -3.0 ps.
define_corners slow fast
foreach corner {slow fast} libraries [list $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(LEVEL_HOLD_DONT_USE)]
set margin $::env(SIGNOFF_ECO_MARGIN)
set setup_margin $::env(SIGNOFF_ECO_SETUP_MARGIN)
source $::env(FLOW_SCRIPTS)/cell_swaps.tcl
source $::env(FLOW_SCRIPTS)/port_bounds.tcl
set def [file join $::env(REPORTS_DIR) signoff_eco.def]
set spef [file join $::env(REPORTS_DIR) signoff_eco.spef]
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $spef
set netlist [file join $::env(REPORTS_DIR) signoff_eco.v]

# read_signoff_parasitics READING extracts the database as it stands, times
# it, and gives the lesser of its setup and hold slack (ps), setup taken
# against its own margin.
proc read_signoff_parasitics {reading} {
  global def spef netlist port_bounds
  write_def $def
  exec $::env(EXTRACT_EXE) -no_init -exit $::env(FLOW_SCRIPTS)/signoff_parasitics.tcl \
    >& [file join $::env(REPORTS_DIR) signoff_eco_extract_$reading.log]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(LEVEL_SDC)]
  set_propagated_clock [all_clocks]
  write_verilog $netlist
  set port_bounds [run_port_references $netlist $spef]
  read_sdc_bounded $port_bounds
  set_propagated_clock [all_clocks]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 955 [format "Sign-off parasitics, reading %d: setup %.1f ps, hold %.1f ps." $reading $setup $hold]
  expr {min($setup - $::setup_margin + $::margin, $hold)}
}

# ROUNDS
# A round that leaves the lesser slack worse is taken back with its wiring.
# In top-161 a round of six hold cells rerouted its neighbours and took setup
# from -3.3 to -25.5 ps. Sign-off and flat timing take other reference
# registers for the port budgets than this session of both corners, so the
# ports are read against registers that bound theirs (port_bounds.tcl).
set_opt_config -area_per_period $::env(SIGNOFF_ECO_AREA_PER_PERIOD)
set best [read_signoff_parasitics 1]
set reading 1

# A round repairs setup, trims hold cells with room and repairs hold. Once a
# round is taken back, the next one repairs setup alone, and after that hold
# alone, before the stage gives up: on top-174 a whole round after the second
# lost 7 ps of setup for 1.4 ps of hold.
set plans {whole setup hold}
set plan 0
for {set round 1} {$round <= $::env(SIGNOFF_ECO_ROUNDS) && $best < $margin} {incr round} {
  set kind [lindex $plans $plan]
  begin_trial
  remove_fillers
  global_route -start_incremental
  if {$kind in {whole setup}} {
    repair_timing -setup -skip_cell_moves -setup_margin $setup_margin
    lassign [swap_round *_ASAP7_75t_R $setup_margin $margin 1] found swapped kept
    utl::info FLW 957 "Round $round ($kind): $swapped of $found RVT cells short of the setup margin take the LVT twin."
  }
  if {$kind eq "whole"} {
    lassign [trim_hold_room $::env(SIGNOFF_ECO_ROOM_MARGIN)] freed spare shrunk
    utl::info FLW 958 "Round $round: $freed of $spare hold cells with room taken out, $shrunk steps to smaller ones."
  }
  if {$kind in {whole hold}} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  }
  detailed_placement
  global_route -end_incremental
  set drc [file join $::env(REPORTS_DIR) signoff_eco_drc_$round.rpt]
  detailed_route -output_drc $drc
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set reached [read_signoff_parasitics [incr reading]]
  if {$reached < $best} {
    end_trial -undo
    utl::info FLW 956 "Round $round ($kind) taken back."
    if {[incr plan] >= [llength $plans]} break
    read_signoff_parasitics [incr reading]
    continue
  }
  end_trial -keep
  set best $reached
  set plan 0
  file copy -force $drc [file join $::env(REPORTS_DIR) eco_drc.rpt]
}
file delete $def $spef $netlist

source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary signoff_eco
write_db $::env(ECO_DB_OUT)

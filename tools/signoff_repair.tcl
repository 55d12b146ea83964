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
set register_margin $::env(SIGNOFF_ECO_REGISTER_MARGIN)
source $::env(FLOW_SCRIPTS)/cell_swaps.tcl
source $::env(FLOW_SCRIPTS)/port_bounds.tcl
set def [file join $::env(REPORTS_DIR) signoff_eco.def]
set spef [file join $::env(REPORTS_DIR) signoff_eco.spef]
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $spef
set netlist [file join $::env(REPORTS_DIR) signoff_eco.v]
set router_spef [file join $::env(REPORTS_DIR) signoff_eco_router.spef]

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

# PATHS BETWEEN REGISTERS
# The final stage writes the hand-off SPEF and the timing model from the
# router's extraction, which has no cut resistance. It reads the tree's
# registers up to 19 ps earlier than sign-off's extraction, against the
# egress units' registers, whose clock runs mostly through cells: on top-182
# the byte counters' paths out of those units read 21 ps worse there
# (-19.3 ps against +2.0 ps), and the scan paths into them up to 18 ps
# tighter on hold. Only threshold voltages change in this last round, so
# the wires, and with them both extractions, stay as they are.
#
# Setup: cells on paths short of REGISTER_MARGIN take their faster twin
# (RVT to LVT, then LVT to SLVT) where hold keeps its margin, with the ports'
# maximum delays eased so that the ports keep aiming at the setup margin.
# Hold: an LVT hold cell between registers whose paths the router's
# extraction reads below the hold margin takes its RVT twin where sign-off's
# setup, less what the swap costs, keeps REGISTER_MARGIN.
proc on_port_path {inst} {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -through $pin -path_delay min -slack_max 1e6] 0]
  if {$path eq ""} {
    return 1
  }
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[llength [get_ports -quiet [get_full_name $end]]]} {
      return 1
    }
  }
  return 0
}

proc router_hold_swaps {} {
  global spef router_spef
  set own {}
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*_ASAP7_75t_L" hold*] {
    dict set own [get_full_name $inst] [output_slack $inst slack_max]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $router_spef
  read_spef -corner slow $router_spef
  read_spef -corner fast $router_spef
  set found 0
  set swapped 0
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*_ASAP7_75t_L" hold*] {
    set hold [output_slack $inst slack_min]
    if {![string is double -strict $hold] || $hold >= $::margin || [on_port_path $inst]} continue
    incr found
    set setup [output_slack $inst slack_max]
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set from [$db_inst getMaster]
    set to [[ord::get_db] findMaster [regsub {_L$} [$from getName] _R]]
    if {$to eq "NULL"} continue
    $db_inst swapMaster $to
    set cost [expr {$setup - [output_slack $inst slack_max]}]
    if {[output_slack $inst slack_min] <= $hold || [dict get $own [get_full_name $inst]] - $cost < $::register_margin} {
      $db_inst swapMaster $from
      continue
    }
    incr swapped
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $router_spef
  list $found $swapped
}

begin_trial
read_sdc_bounded $port_bounds [expr {$register_margin - $setup_margin}]
set_propagated_clock [all_clocks]
lassign [swap_round *_ASAP7_75t_R $register_margin $margin 1 _R _L 1] found swapped
lassign [swap_round *_ASAP7_75t_L $register_margin $margin 1 _L _SL 1] found_fast swapped_fast
utl::info FLW 962 "Paths between registers: $swapped of $found RVT cells take the LVT twin, $swapped_fast of $found_fast LVT cells the SLVT twin."
lassign [router_hold_swaps] found swapped
utl::info FLW 963 "Paths between registers: $swapped of $found LVT hold cells below the hold margin on the router's extraction take the RVT twin."
set reached [read_signoff_parasitics [incr reading]]
if {$reached < $best} {
  end_trial -undo
  utl::info FLW 956 "Round of threshold voltages taken back."
  read_signoff_parasitics [incr reading]
} else {
  end_trial -keep
}
file delete $def $spef $netlist

source $::env(FLOW_SCRIPTS)/layout_summary.tcl
layout_summary signoff_eco
write_db $::env(ECO_DB_OUT)

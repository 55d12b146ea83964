# HOLD CELLS ON SETUP MISSES
# Hold cells are laid in the tree step on estimated wires and clocks, and the
# chains ahead of the top's units move those clocks again on routed wires.
# A hold cell then often stands on a path that misses setup at SS while its
# hold slack at FF has room: in top-93 lane 3's inputs kept 10 to 30 ps of
# hold at FF and missed setup by up to 78 ps. This step comes after the
# routed repair and its last extraction. Hold cells on setup misses are
# taken out where their paths keep HOLD_TRIM_MARGIN of hold without them.
# Then each RVT hold cell, and each other combinational RVT cell, on a setup
# miss takes its LVT twin on the same footprint where the margin holds. An
# RVT hold cell is about twice as slow at SS as at FF, and the twin trades
# about 3 ps at SS for each ps at FF.
set margin $::env(HOLD_TRIM_MARGIN)

source $::env(FLOW_SCRIPTS)/cell_swaps.tcl

# HOLD CELLS TAKEN OUT
# A cell goes where its paths keep the margin without its delay at FF and
# 2 ps more for the load that its driver takes over. The control inputs
# (egr_ready, ing_valid) kept 5 to 27 ps of hold at FF in top-97 behind hold
# cells at their registers, and missed setup by up to 31 ps.

# fast_delay INST gives the cell's least delay at FF, or "" where untimed.
proc fast_delay {inst} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set delays {}
  foreach edge {rise fall} {
    set from [get_property $input arrival_min_$edge]
    set to [get_property $output arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to]} {
      lappend delays [expr {$to - $from}]
    }
  }
  if {![llength $delays]} {
    return ""
  }
  tcl::mathfunc::min {*}$delays
}

global_route -start_incremental
set removed 0
set candidates {}
foreach pattern {HB* BUF*} {
  foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" hold*] {
    set setup [output_slack $inst slack_max]
    if {$setup ne "" && $setup < 0} {
      lappend candidates [list $setup $inst]
    }
  }
}
foreach entry [lsort -real -index 0 $candidates] {
  set inst [lindex $entry 1]
  set setup [output_slack $inst slack_max]
  set hold [output_slack $inst slack_min]
  set delay [fast_delay $inst]
  if {$setup eq "" || $setup >= 0 || $hold eq "" || $delay eq ""} continue
  if {$hold - $delay - 2.0 < $margin} continue
  remove_buffers [list $inst]
  incr removed
}
utl::info FLW 952 "Hold cells on setup misses: $removed of [llength $candidates] taken out."

# HOLD CELLS WITH ROOM
# Most hold cells are laid in the tree step, on estimated wires and before
# the chains ahead of the units are trimmed. On the routed wires of top-151,
# 8,000 of them stood on paths with enough hold to spare them, many with
# 35 to 190 ps at FF. A cell goes, widest room first, where its paths keep
# HOLD_ROOM_MARGIN without it. The repair on sign-off's parasitics that
# follows (TOP_SIGNOFF_REPAIR) puts cells back where sign-off's reading,
# up to 15 ps worse between the top's units, needs them.
set room_margin $::env(HOLD_ROOM_MARGIN)
set spare {}
foreach inst [get_cells -quiet -filter "ref_name =~ HB*" hold*] {
  set hold [output_slack $inst slack_min]
  if {[string is double -strict $hold] && $hold < 1e6 && $hold > $room_margin} {
    lappend spare [list $hold $inst]
  }
}
set freed 0
foreach entry [lsort -real -decreasing -index 0 $spare] {
  set inst [lindex $entry 1]
  set hold [output_slack $inst slack_min]
  set delay [fast_delay $inst]
  if {$hold eq "" || $delay eq "" || $hold - $delay - 2.0 < $room_margin} continue
  remove_buffers [list $inst]
  incr freed
}

# A cell that has to stay takes the next smaller hold cell of its flavour
# where its paths keep that margin.
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set shrunk 0
foreach inst [get_cells -quiet -filter "ref_name =~ HB*" hold*] {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  while {1} {
    set from [$db_inst getMaster]
    if {![regexp {^(HB\dxp67)(_ASAP7_75t_\w+)$} [$from getName] -> size flavour] || ![dict exists $smaller $size]} break
    set to [[ord::get_db] findMaster [dict get $smaller $size]$flavour]
    if {$to eq "NULL"} break
    set hold [output_slack $inst slack_min]
    if {![string is double -strict $hold] || $hold < $room_margin} break
    $db_inst swapMaster $to
    set hold [output_slack $inst slack_min]
    if {$hold eq "" || $hold - 2.0 < $room_margin} {
      $db_inst swapMaster $from
      break
    }
    incr shrunk
  }
}
detailed_placement
global_route -end_incremental
utl::info FLW 953 "Hold cells with room: $freed of [llength $spare] taken out, $shrunk steps to smaller ones."

# LVT TWINS
foreach {kind pattern} {hold HB*_ASAP7_75t_R other *_ASAP7_75t_R} {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [swap_round $pattern 0 $margin] found swapped kept
    utl::info FLW 950 "RVT $kind cells on setup misses, round $round: $swapped of $found take the LVT twin, $kept keep RVT for their hold."
    if {!$swapped} break
  }
}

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

# output_slack INST SIDE gives the worst slack over the cell's outputs, or ""
# where none is timed.
proc output_slack {inst side} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin $side]
    if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# swap_round PATTERN MARGIN swaps the cells of PATTERN on setup misses and
# returns the counts of cells found, swapped and kept.
proc swap_round {pattern margin} {
  set candidates {}
  foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} [get_property $inst ref_name]]} continue
    set setup [output_slack $inst slack_max]
    if {$setup ne "" && $setup < 0} {
      lappend candidates [list $setup $inst]
    }
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -index 0 $candidates] {
    set inst [lindex $entry 1]
    set setup [output_slack $inst slack_max]
    if {$setup eq "" || $setup >= 0} continue
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {[$db_inst isDoNotTouch]} continue
    set from [$db_inst getMaster]
    set to [[ord::get_db] findMaster [regsub {_R$} [$from getName] _L]]
    if {$to eq "NULL"} continue
    $db_inst swapMaster $to
    set hold [output_slack $inst slack_min]
    if {$hold eq "" || $hold < $margin} {
      $db_inst swapMaster $from
      incr kept
      continue
    }
    incr swapped
  }
  return [list [llength $candidates] $swapped $kept]
}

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
detailed_placement
global_route -end_incremental
utl::info FLW 952 "Hold cells on setup misses: $removed of [llength $candidates] taken out."

# LVT TWINS
foreach {kind pattern} {hold HB*_ASAP7_75t_R other *_ASAP7_75t_R} {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [swap_round $pattern $margin] found swapped kept
    utl::info FLW 950 "RVT $kind cells on setup misses, round $round: $swapped of $found take the LVT twin, $kept keep RVT for their hold."
    if {!$swapped} break
  }
}

# RVT CELLS ON SETUP MISSES
# Hold cells are laid in the tree step on estimated wires and clocks, and the
# chains ahead of the top's units move those clocks again on routed wires.
# A hold cell in RVT then often stands on a path that misses setup at SS
# while its hold slack at FF has room: in top-93 lane 3's inputs kept 10 to
# 30 ps of hold at FF and missed setup by up to 78 ps. This step comes after
# the routed repair and its last extraction, and a swap keeps the cell's
# footprint and wires. An RVT hold cell is
# about twice as slow at SS as at FF, and its LVT twin, on the same
# footprint, trades about 3 ps at SS for each ps at FF. Each hold cell, and
# then each other combinational RVT cell, on a setup miss takes the LVT twin,
# worst path first, as long as the paths through it keep HOLD_TRIM_MARGIN of
# hold.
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

foreach {kind pattern} {hold HB*_ASAP7_75t_R other *_ASAP7_75t_R} {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [swap_round $pattern $margin] found swapped kept
    utl::info FLW 950 "RVT $kind cells on setup misses, round $round: $swapped of $found take the LVT twin, $kept keep RVT for their hold."
    if {!$swapped} break
  }
}

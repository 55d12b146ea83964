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

# swap_round PATTERN SETUP HOLD REGISTERS FROM TO swaps the cells of PATTERN
# whose outputs have less than SETUP of setup slack to their twins of the
# faster threshold voltage (names ending in TO for FROM), where the cells
# keep HOLD of hold slack, and returns the counts of cells found, swapped and
# kept. Registers take part where REGISTERS is 1, and are judged at their
# inputs too, whose hold their twins change. With DATA 1, hold cells and
# cells that drive a clock net keep their masters.
proc swap_round {pattern setup_margin margin {registers 0} {from_vt _R} {to_vt _L} {data 0}} {
  set candidates {}
  foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    if {[regexp {^(ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} [get_property $inst ref_name]]} continue
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]] && !$registers} continue
    if {$data && ([string match HB* [get_property $inst ref_name]] || [drives_clock $inst])} continue
    set setup [output_slack $inst slack_max]
    if {$setup ne "" && $setup < $setup_margin} {
      lappend candidates [list $setup $inst]
    }
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -index 0 $candidates] {
    set inst [lindex $entry 1]
    set setup [output_slack $inst slack_max]
    if {$setup eq "" || $setup >= $setup_margin} continue
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {[$db_inst isDoNotTouch]} continue
    set from [$db_inst getMaster]
    set to [[ord::get_db] findMaster [regsub "${from_vt}\$" [$from getName] $to_vt]]
    if {$to eq "NULL"} continue
    $db_inst swapMaster $to
    set hold [output_slack $inst slack_min]
    if {[regexp {^(SDF|DFF)} [$to getName]]} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $hold} {
          set hold $value
        }
      }
    }
    if {$hold eq "" || $hold < $margin} {
      $db_inst swapMaster $from
      incr kept
      continue
    }
    incr swapped
  }
  return [list [llength $candidates] $swapped $kept]
}

# drives_clock INST is 1 where an output of the cell drives a clock net.
proc drives_clock {inst} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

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

# trim_hold_room MARGIN takes out each hold cell whose paths keep MARGIN
# without it, widest room first, steps the others down to smaller hold cells
# where the margin holds, and returns the counts of cells taken out, of
# candidates and of steps.
proc trim_hold_room {room_margin} {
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
  list $freed [llength $spare] $shrunk
}

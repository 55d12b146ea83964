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

# swap_round PATTERN SETUP HOLD REGISTERS swaps the cells of PATTERN whose
# outputs have less than SETUP of setup slack to their LVT twins, where the
# cells keep HOLD of hold slack, and returns the counts of cells found,
# swapped and kept. Registers take part where REGISTERS is 1, and are judged
# at their inputs too, whose hold their twins change.
proc swap_round {pattern setup_margin margin {registers 0}} {
  set candidates {}
  foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    if {[regexp {^(ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} [get_property $inst ref_name]]} continue
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]] && !$registers} continue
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
    set to [[ord::get_db] findMaster [regsub {_R$} [$from getName] _L]]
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

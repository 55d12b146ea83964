# INSERTION DELAY
# Both partitions bring their registers the same mean insertion below their
# clock pins, so that the top's taps can arrive together. A partition whose
# own tree is shallower gets a chain of clock buffers between its clock pin
# and the root of its tree, one at a time, until its mean arrival at the slow
# corner is within half a buffer of the target.
set target $::env(CLOCK_INSERTION_TARGET)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set step 0.0
set stages 0
while {$mean + $step / 2 < $target} {
  incr stages
  if {$stages > $::env(CLOCK_INSERTION_STAGES)} {
    utl::warn FLW 930 [format "Clock insertion %.1f ps after %d buffers, short of %.1f ps." $mean [expr {$stages - 1}] $target]
    break
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$port_net getName] -buffer_cell $::env(CLOCK_INSERTION_BUFFER) \
    -buffer_name clock_delay_$stages -net_name clock_delay_${stages}_in \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  estimate_parasitics -placement
  set later [mean_clock_arrival clk slow]
  set step [expr {$later - $mean}]
  set mean $later
}
detailed_placement
utl::info FLW 931 [format "Clock insertion %.1f ps at the slow corner with %d delay buffers, target %.1f ps." \
  $mean [expr {min($stages, $::env(CLOCK_INSERTION_STAGES))}] $target]

# CLOCK CHAINS ON ROUTED WIRES
# The chains ahead of the top's clock units were sized in the tree step on wires
# estimated from placement. Routed and extracted, the trunk came 55 to 67 ps
# later than estimated at the taps and lane 0's risers 25 ps later again, so
# in top-51 the units stood from 30 ps before to 30 ps after the partitions'
# mean at SS. Here each unit loses or gains chain buffers, before the routed
# repair times the data paths against the clock.
#
# A unit is judged at SS and FF together. Balanced at SS alone, lane 3's
# ingress registers stood 9 ps after the top's mean at SS and 17 ps after it
# at FF in top-84, and each of those FF picoseconds cost its inputs about
# 2.7 ps of setup at SS, because the hold cells that mend them are slower
# there. The count of chain buffers makes the larger of the two corners'
# misses least, and the size of the first buffer then trims what is left.
source $::env(FLOW_SCRIPTS)/clock_units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set scenes {slow fast}

# chain_ahead PIN lists the delay buffers that drive PIN in a row, nearest first.
proc chain_ahead {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match clock_delay_* [get_full_name $cell]]} break
    lappend cells $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $cells
}

set targets {}
foreach scene $scenes {
  dict set targets $scene [partition_mean_arrival $scene]
}
set units [clock_units]
set inputs [input_registers]

# One chain buffer's delay at each corner, the mean over all chains.
set master ""
set steps {}
foreach scene $scenes {
  set delays {}
  foreach unit $units {
    foreach cell [chain_ahead [lindex $unit 1]] {
      set name [get_full_name $cell]
      lappend delays [expr {[clock_mid_arrival [get_pins $name/Y] $scene] - [clock_mid_arrival [get_pins $name/A] $scene]}]
      set master [get_property $cell ref_name]
    }
  }
  if {![llength $delays]} {
    error "top_clock_trim: no delay buffer ahead of any unit"
  }
  dict set steps $scene [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
utl::info FLW 943 [format "Partitions' mean arrival %.1f ps at SS and %.1f ps at FF on routed wires, one delay buffer %.1f and %.1f ps." \
  [dict get $targets slow] [dict get $targets fast] [dict get $steps slow] [dict get $steps fast]]

# CHAIN LENGTHS
# A unit whose chain has buffers steps by their delay and adds their master.
set unit_targets {}
set unit_steps {}
set unit_masters {}
foreach unit $units {
  lassign $unit name input registers
  foreach scene $scenes {
    set lead [unit_lead $registers $inputs $scene]
    dict set unit_targets $name $scene [expr {[dict get $targets $scene] * (1.0 - $lead)}]
    dict set unit_steps $name $scene [dict get $steps $scene]
  }
  dict set unit_masters $name $master
  set chain [chain_ahead $input]
  if {[llength $chain]} {
    set cell [lindex $chain end]
    set cell_name [get_full_name $cell]
    dict set unit_masters $name [get_property $cell ref_name]
    foreach scene $scenes {
      dict set unit_steps $name $scene [expr {[clock_mid_arrival [get_pins $cell_name/Y] $scene] - [clock_mid_arrival [get_pins $cell_name/A] $scene]}]
    }
  }
}
global_route -start_incremental
set added {}
set predicted {}
foreach unit $units {
  lassign $unit name input registers
  set means {}
  foreach scene $scenes {
    dict set means $scene [clock_mean_arrival $registers $scene]
  }
  set chain [chain_ahead $input]
  set best 0
  set best_miss 1e9
  for {set change -[llength $chain]} {$change <= $::env(TOP_TRIM_STAGES)} {incr change} {
    set miss 0.0
    foreach scene $scenes {
      set miss [expr {max($miss, abs([dict get $means $scene] + $change * [dict get $unit_steps $name $scene] - [dict get $unit_targets $name $scene]))}]
    }
    if {$miss < $best_miss - 0.5} {
      set best $change
      set best_miss $miss
    }
  }
  set change $best
  foreach scene $scenes {
    dict set predicted $name $scene [expr {[dict get $means $scene] + $change * [dict get $unit_steps $name $scene]}]
  }
  if {$change < 0} {
    foreach cell [lrange $chain 0 [expr {-$change - 1}]] {
      unset_dont_touch $cell
      unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
      remove_buffers [list $cell]
    }
  }
  if {$change > 0} {
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects $input]
    lassign [[$block findInst $name] getLocation] x y
    for {set count 0} {$count < $change} {incr count} {
      lappend added [get_full_name [insert_buffer -buffer_cell [dict get $unit_masters $name] -load_pins $input \
        -buffer_name clock_delay_[string map {. _ [ _ ] _} $name]_ -net_name clock_delay_net_ \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    }
  }
  if {[string match clock_root_* $name]} {
    set_dont_touch [get_cells $name]
  }
  set_dont_touch [get_nets -of_objects $input]
  utl::info FLW 944 [format "Clock %s: %d registers at %.1f / %.1f ps on routed wires, %+d delay buffers to %d." \
    $name [llength $registers] [dict get $means slow] [dict get $means fast] $change [expr {[llength $chain] + $change}]]
}
if {[llength $added]} {
  set_dont_touch $added
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $added] -filter "direction == output"]]
}
# FIRST BUFFER SIZES
# The first buffer of each chain takes the size that brings its unit nearest
# the partitions' mean at both corners. A size moves the unit by a few ps,
# against a whole buffer's step. Nets that the chains changed have lost their
# extracted wires here, so a size is judged by how far it moves the unit, on
# top of the arrival that the chain's length predicts.
set sizes $::env(TOP_TRIM_SIZES)
foreach unit $units {
  lassign $unit name input registers
  set chain [chain_ahead $input]
  if {![llength $chain]} continue
  set inst [$block findInst [get_full_name [lindex $chain 0]]]
  set start [$inst getMaster]
  set base {}
  foreach scene $scenes {
    dict set base $scene [clock_mean_arrival $registers $scene]
  }
  set best $start
  set best_miss 1e9
  foreach size [concat [list [$start getName]] $sizes] {
    set other [[ord::get_db] findMaster $size]
    if {$other eq "NULL"} continue
    $inst setDoNotTouch 0
    $inst swapMaster $other
    set miss 0.0
    foreach scene $scenes {
      set moved [expr {[clock_mean_arrival $registers $scene] - [dict get $base $scene]}]
      set miss [expr {max($miss, abs([dict get $predicted $name $scene] + $moved - [dict get $unit_targets $name $scene]))}]
    }
    if {$miss < $best_miss - 0.2} {
      set best $other
      set best_miss $miss
    }
  }
  $inst swapMaster $best
  $inst setDoNotTouch 1
  utl::info FLW 945 [format "Clock %s: first chain buffer %s, %.1f ps from the mean at worst." $name [$best getName] $best_miss]
}
detailed_placement
global_route -end_incremental

source $::env(TOP_ROUTED_REPAIR)
source $::env(FLOW_SCRIPTS)/hold_trim.tcl

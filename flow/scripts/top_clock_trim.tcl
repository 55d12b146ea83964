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
# there. The count and the master of the chain's buffers make the larger of
# the two corners' misses least, and the size of the first buffer then trims
# what is left.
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
set outputs [output_registers]

# chain_delays CELLS gives each chain buffer's delay at each corner.
proc chain_delays {cells} {
  set delays {}
  foreach cell $cells {
    set name [get_full_name $cell]
    foreach scene $::scenes {
      dict set delays $name $scene [expr {[clock_mid_arrival [get_pins $name/Y] $scene] - [clock_mid_arrival [get_pins $name/A] $scene]}]
    }
  }
  return $delays
}

# One chain buffer's delay at each corner, the mean over all chains, for each
# master that the chains hold.
set sums {}
set counts {}
set unit_delays {}
foreach unit $units {
  set chain [chain_ahead [lindex $unit 1]]
  set delays [chain_delays $chain]
  dict set unit_delays [lindex $unit 0] $delays
  foreach cell $chain {
    set master [get_property $cell ref_name]
    dict incr counts $master
    foreach scene $scenes {
      dict set sums $master $scene [expr {[dict get $delays [get_full_name $cell] $scene] +
        ([dict exists $sums $master $scene] ? [dict get $sums $master $scene] : 0.0)}]
    }
  }
}
if {![dict size $counts]} {
  error "top_clock_trim: no delay buffer ahead of any unit"
}
set masters {}
set steps {}
foreach master $::env(TOP_TRIM_MASTERS) {
  if {![dict exists $counts $master]} continue
  lappend masters $master
  foreach scene $scenes {
    dict set steps $master $scene [expr {[dict get $sums $master $scene] / [dict get $counts $master]}]
  }
  utl::info FLW 943 [format "Delay buffer %s: %.1f ps at SS and %.1f ps at FF on routed wires, mean of %d." $master \
    [dict get $steps $master slow] [dict get $steps $master fast] [dict get $counts $master]]
}
utl::info FLW 947 [format "Partitions' mean arrival %.1f ps at SS and %.1f ps at FF on routed wires." \
  [dict get $targets slow] [dict get $targets fast]]

# CHAIN LENGTHS AND MASTERS
# A unit keeps or changes the count of its chain, and all its buffers may take
# another master of TOP_TRIM_MASTERS. Each master's step comes at its own
# ratio of SS to FF delay, so that a unit can meet the aims of both corners,
# which a count alone meets only where its tree happens to have their ratio.
global_route -start_incremental
set added {}
set predicted {}
set unit_masters {}
foreach unit $units {
  lassign $unit name input registers
  set means {}
  set aims {}
  foreach scene $scenes {
    dict set means $scene [clock_mean_arrival $registers $scene]
    dict set aims $scene [expr {[dict get $targets $scene] * (1.0 - [unit_lead $registers $inputs $scene $outputs])}]
  }
  set chain [chain_ahead $input]
  set delays [dict get $unit_delays $name]
  set own [expr {[llength $chain] ? [get_property [lindex $chain end] ref_name] : [lindex $::env(TOP_TRIM_MASTERS) 0]}]
  set best_master $own
  set best_count [llength $chain]
  set best_miss 0.0
  foreach scene $scenes {
    set best_miss [expr {max($best_miss, abs([dict get $means $scene] - [dict get $aims $scene]))}]
  }
  # A chain's own buffers run slower or faster than the mean of their master
  # by its wires, and another master's buffers would do the same.
  set scale {}
  foreach scene $scenes {
    set own_delay 0.0
    foreach cell $chain {
      set own_delay [expr {$own_delay + [dict get $delays [get_full_name $cell] $scene]}]
    }
    dict set scale $scene [expr {[llength $chain] && [dict exists $steps $own] ? $own_delay / [llength $chain] / [dict get $steps $own $scene] : 1.0}]
  }
  foreach master $masters {
    for {set count 0} {$count <= [llength $chain] + $::env(TOP_TRIM_STAGES)} {incr count} {
      set miss 0.0
      foreach scene $scenes {
        set base [dict get $means $scene]
        foreach cell $chain {
          set base [expr {$base - [dict get $delays [get_full_name $cell] $scene]}]
        }
        set arrival [expr {$base + $count * [dict get $steps $master $scene] * [dict get $scale $scene]}]
        set miss [expr {max($miss, abs($arrival - [dict get $aims $scene]))}]
      }
      if {$miss < $best_miss - 0.5} {
        set best_master $master
        set best_count $count
        set best_miss $miss
      }
    }
  }
  foreach scene $scenes {
    set base [dict get $means $scene]
    foreach cell $chain {
      set base [expr {$base - [dict get $delays [get_full_name $cell] $scene]}]
    }
    dict set predicted $name $scene [expr {$best_master eq $own && $best_count == [llength $chain] ?
      [dict get $means $scene] : $base + $best_count * [dict get $steps $best_master $scene] * [dict get $scale $scene]}]
  }
  dict set unit_masters $name $best_master
  set change [expr {$best_count - [llength $chain]}]
  if {$change < 0} {
    # A buffer that drives a protected root cannot be removed.
    if {[string match clock_root_* $name]} {
      unset_dont_touch [get_cells $name]
    }
    foreach cell [lrange $chain 0 [expr {-$change - 1}]] {
      unset_dont_touch $cell
      unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
      remove_buffers [list $cell]
    }
    set chain [lrange $chain [expr {-$change}] end]
  }
  if {$best_master ne $own} {
    foreach cell $chain {
      set inst [$block findInst [get_full_name $cell]]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      $inst setDoNotTouch 1
    }
  }
  if {$change > 0} {
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects $input]
    lassign [[$block findInst $name] getLocation] x y
    for {set count 0} {$count < $change} {incr count} {
      lappend added [get_full_name [insert_buffer -buffer_cell $best_master -load_pins $input \
        -buffer_name clock_delay_[string map {. _ [ _ ] _} $name]_ -net_name clock_delay_net_ \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    }
  }
  if {[string match clock_root_* $name]} {
    set_dont_touch [get_cells $name]
  }
  set_dont_touch [get_nets -of_objects $input]
  utl::info FLW 944 [format "Clock %s: %d registers at %.1f / %.1f ps on routed wires, aims %.1f / %.1f, %d of %s to %d of %s." \
    $name [llength $registers] [dict get $means slow] [dict get $means fast] [dict get $aims slow] [dict get $aims fast] \
    [llength [chain_ahead $input]] $own $best_count $best_master]
}
if {[llength $added]} {
  set_dont_touch $added
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $added] -filter "direction == output"]]
}

# FIRST BUFFER SIZES
# The first buffer of each chain takes the size that brings its unit nearest
# its aims at both corners, in the chain's own threshold voltage. A size moves
# the unit by a few ps, against a whole buffer's step. Nets that the chains
# changed have lost their extracted wires here, so a size is judged by how far
# it moves the unit, on top of the arrival that the chain predicts.
foreach unit $units {
  lassign $unit name input registers
  set chain [chain_ahead $input]
  if {![llength $chain]} continue
  set inst [$block findInst [get_full_name [lindex $chain 0]]]
  set start [$inst getMaster]
  regexp {_ASAP7_75t_\w+$} [dict get $unit_masters $name] flavour
  set base {}
  set aims {}
  foreach scene $scenes {
    dict set base $scene [clock_mean_arrival $registers $scene]
    dict set aims $scene [expr {[dict get $targets $scene] * (1.0 - [unit_lead $registers $inputs $scene $outputs])}]
  }
  set best $start
  set best_miss 1e9
  foreach size [concat [list [$start getName]] [lmap size $::env(TOP_TRIM_SIZES) {regsub {_ASAP7_75t_\w+$} $size $flavour}]] {
    set other [[ord::get_db] findMaster $size]
    if {$other eq "NULL"} continue
    $inst setDoNotTouch 0
    $inst swapMaster $other
    set miss 0.0
    foreach scene $scenes {
      set moved [expr {[clock_mean_arrival $registers $scene] - [dict get $base $scene]}]
      set miss [expr {max($miss, abs([dict get $predicted $name $scene] + $moved - [dict get $aims $scene]))}]
    }
    if {$miss < $best_miss - 0.2} {
      set best $other
      set best_miss $miss
    }
  }
  $inst swapMaster $best
  $inst setDoNotTouch 1
  utl::info FLW 945 [format "Clock %s: first chain buffer %s, %.1f ps from its aims at worst." $name [$best getName] $best_miss]
}
detailed_placement
global_route -end_incremental

if {[info exists ::env(LEVEL_HOLD_DONT_USE)] && $::env(LEVEL_HOLD_DONT_USE) ne ""} {
  set_dont_use $::env(LEVEL_HOLD_DONT_USE)
}
source $::env(TOP_ROUTED_REPAIR)
source $::env(FLOW_SCRIPTS)/hold_trim.tcl

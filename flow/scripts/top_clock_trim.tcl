# CLOCK CHAINS ON ROUTED WIRES
# The chains ahead of the top's units were sized in the tree step on wires
# estimated from placement. Routed and extracted, the trunk came 55 to 67 ps
# later than estimated at the taps and lane 0's risers 25 ps later again, so
# in top-51 the units stood from 30 ps before to 30 ps after the partitions'
# mean at SS. Here each unit whose mean arrival stands more than half a
# buffer from the partitions' mean loses or gains chain buffers, before the
# routed repair times the data paths against the clock.
source $::env(FLOW_SCRIPTS)/clock_units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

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

set target [partition_mean_arrival]
set units [clock_units]

# One chain buffer's delay, the mean over all chains.
set delays {}
set master ""
foreach unit $units {
  foreach cell [chain_ahead [lindex $unit 1]] {
    set name [get_full_name $cell]
    lappend delays [expr {[clock_mid_arrival [get_pins $name/Y]] - [clock_mid_arrival [get_pins $name/A]]}]
    set master [get_property $cell ref_name]
  }
}
if {![llength $delays]} {
  error "top_clock_trim: no delay buffer ahead of any unit"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
utl::info FLW 943 [format "Partitions' mean arrival %.1f ps on routed wires, one delay buffer %.1f ps." $target $step]

global_route -start_incremental
set added {}
foreach unit $units {
  lassign $unit name input registers
  set mean [clock_mean_arrival $registers]
  set chain [chain_ahead $input]
  set change [expr {-round(($mean - $target) / $step)}]
  if {$change < -[llength $chain]} {
    set change -[llength $chain]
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
      lappend added [get_full_name [insert_buffer -buffer_cell $master -load_pins $input \
        -buffer_name clock_delay_[string map {. _ [ _ ] _} $name]_ -net_name clock_delay_net_ \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    }
  }
  if {[string match clock_root_* $name]} {
    set_dont_touch [get_cells $name]
  }
  set_dont_touch [get_nets -of_objects $input]
  utl::info FLW 944 [format "Clock %s: %d registers at %.1f ps on routed wires, %+d delay buffers to %d." \
    $name [llength $registers] $mean $change [expr {[llength $chain] + $change}]]
}
if {[llength $added]} {
  set_dont_touch $added
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $added] -filter "direction == output"]]
}
detailed_placement
global_route -end_incremental

source $::env(TOP_ROUTED_REPAIR)

# SCAN CHAINS
# Chain k runs from scan_in[k] to scan_out[k] through a strip of the core:
# the flops are split by x into strips of equal count, west to east, as the
# ports are. Where the ports stand on opposite edges a chain runs straight
# across its strip. Where they share an edge it goes out along the strip's
# western half and comes back along its eastern half.
#
# With SCAN_ORDER = clock_gate the chains follow the clock gates instead (see
# CHAINS BY CLOCK GATE below).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set longest_chain 300

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ports_by_index {block prefix} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName]]
    }
  }
  return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

set scan_inputs [ports_by_index $block scan_in]
set scan_outputs [ports_by_index $block scan_out]
source $::env(FLOW_SCRIPTS)/scan_count.tcl
set planned [planned_scan_chains]
lassign [own_scan_ports $block $scan_inputs $scan_outputs $planned] scan_inputs scan_outputs
set chains [llength $scan_inputs]
if {$chains != $planned || [llength $scan_outputs] != $planned} {
  error "scan_stitch: $chains scan inputs and [llength $scan_outputs] scan outputs, but the package plans $planned chains"
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count > $chains * $longest_chain} {
  error "scan_stitch: $count flops do not fit $chains chains of $longest_chain"
}

# Mean height of the inputs and of the outputs decides the shape.
set in_y 0
foreach name $scan_inputs {
  set in_y [expr {$in_y + [lindex [port_centre $block $name] 1]}]
}
set in_y [expr {$in_y / $chains}]
set out_y 0
foreach name $scan_outputs {
  set out_y [expr {$out_y + [lindex [port_centre $block $name] 1]}]
}
set out_y [expr {$out_y / $chains}]
set core [$block getCoreArea]
set same_edge [expr {abs($in_y - $out_y) < [$core dy] / 2}]
set away_from_inputs [expr {$in_y < [$core yMin] + [$core dy] / 2 ? "-increasing" : "-decreasing"}]
set toward_outputs [expr {$out_y < $in_y ? "-decreasing" : "-increasing"}]

# CHAINS BY CLOCK GATE
# A shift path from one gated branch of the tree to another shares the tree
# only above the gates, so 5% OCV on the rest of both branches costs it hold
# cells at nearly every such step. Each gate's flops are therefore chained
# together, nearest first, and the gates are visited from the scan inputs'
# side toward the outputs'. The one long sequence is then cut into chains of
# equal count, so a chain steps from one gate to another only where the
# sequence does and at its two ends.
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
  return clock_root
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $order
}

proc port_mean {block names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [port_centre $block $name] port_x port_y
    set x [expr {$x + $port_x / [llength $names]}]
    set y [expr {$y + $port_y / [llength $names]}]
  }
  return [list $x $y]
}

proc nearest_to {flops x y count} {
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] $flop]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc without {flops taken} {
  set kept {}
  foreach flop $flops {
    if {![dict exists $taken [lindex $flop 0]]} {
      lappend kept $flop
    }
  }
  return $kept
}

# The first and the last flop of each chain stand next to its ports, because
# scan_out and scan_in keep half the period inside the partition, and a chain
# end far from them missed setup by 73 ps after the tree.
proc chains_by_clock_gate {block flops chains scan_inputs scan_outputs toward_outputs} {
  lassign [port_mean $block $scan_inputs] x y
  set heads [lsort -integer -index 1 [nearest_to $flops $x $y $chains]]
  set taken [dict create]
  foreach flop $heads {
    dict set taken [lindex $flop 0] 1
  }
  set flops [without $flops $taken]
  lassign [port_mean $block $scan_outputs] out_x out_y
  set tails [lsort -integer -index 1 [nearest_to $flops $out_x $out_y $chains]]
  foreach flop $tails {
    dict set taken [lindex $flop 0] 1
  }
  set flops [without $flops $taken]

  set gates {}
  foreach flop $flops {
    dict lappend gates [clock_gate_of [lindex $flop 0]] $flop
  }
  set centres {}
  dict for {gate members} $gates {
    set sum 0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend centres [list $gate [expr {$sum / [llength $members]}]]
  }

  set sequence {}
  foreach centre [lsort -real $toward_outputs -index 1 $centres] {
    set order [nearest_first [dict get $gates [lindex $centre 0]] $x $y]
    lappend sequence {*}$order
    lassign [lindex $order end] inst x y
  }

  set orders {}
  set count [llength $sequence]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend orders [concat [list [lindex $heads $chain]] [lrange $sequence $first $last] [list [lindex $tails $chain]]]
  }
  utl::info FLW 907 "Scan: [dict size $gates] clock gates, chains cut from one sequence through them."
  return $orders
}

set flops [lsort -integer -index 1 $flops]
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_gate"} {
  set orders [chains_by_clock_gate $block $flops $chains $scan_inputs $scan_outputs $toward_outputs]
} else {
  set start 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    if {$same_edge} {
      set half [expr {[llength $strip] / 2}]
      set outward [lsort -integer $away_from_inputs -index 2 [lrange $strip 0 [expr {$half - 1}]]]
      set inward [lsort -integer [expr {$away_from_inputs eq "-increasing" ? "-decreasing" : "-increasing"}] -index 2 [lrange $strip $half end]]
      lappend orders [concat $outward $inward]
    } else {
      lappend orders [lsort -integer $toward_outputs -index 2 $strip]
    }
  }
}

# Ports are matched to chains by their x order.
set inputs_west_to_east [lsort -command {apply {{a b} {
  expr {[lindex [port_centre [ord::get_db_block] $a] 0] - [lindex [port_centre [ord::get_db_block] $b] 0]}
}}} $scan_inputs]

# STITCHING
# Each scan input net feeds the first SI, each QN the next SI, and the last QN
# drives the scan output through a buffer of its own, so that the port keeps
# a net of its name. Synthesis tied all scan outputs to one constant net.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stitched 0
set index 0
foreach order $orders {
  set input_name [lindex $inputs_west_to_east $index]
  regexp {\[(\d+)\]} $input_name -> chain
  set output_name "scan_out\[$chain\]"
  incr index

  set input_bterm [$block findBTerm $input_name]
  set previous [$input_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $input_name]
    $input_bterm connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  set output_bterm [$block findBTerm $output_name]
  set old [$output_bterm getNet]
  if {$old ne "NULL"} {
    $output_bterm disconnect
    if {[$old getName] eq $output_name} {
      $old rename "scan_tie_${chain}"
    }
  }
  set port_net [odb::dbNet_create $block $output_name]
  $output_bterm connect $port_net
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_${chain}"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Constant nets that lost every load go, with their tie cells.
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# The new scan output buffers need their supply pins joined.
global_connect

utl::info FLW 902 "Scan: $stitched flops stitched into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]."

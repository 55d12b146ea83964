set failed 0
set passed 0
set unchecked 0
source [file join [file dirname [info script]] check_items.tcl]

proc result {status rule text} {
  global failed passed unchecked level
  switch $status {
    PASS { incr passed }
    FAIL { incr failed }
    NOT_CHECKED { incr unchecked }
  }
  puts [format "%-12s %-20s %s" [string map {_ " "} $status] $rule $text]
  check_item $level/$rule [expr {$status eq "NOT_CHECKED" ? "NONE" : $status}]
}

proc unreadable {text} {
  puts "check_floorplan: cannot read $text"
  exit 2
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The layer of a wire, or the lower layer of a via.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
    set via [$shape getVia]
  }
  $via getBottomLayer
}

# Shapes of a net's routing, as {layer xMin yMin xMax yMax}.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set part [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $part]} {
      set shape [$part cget -shape]
      lappend shapes [list [$part cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# INPUTS
foreach name {CHECK_DEF CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    unreadable "the file named by $name"
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    unreadable $lef
  }
  if {[catch {read_lef $lef} message]} {
    unreadable "$lef: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  unreadable "$::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "$::env(CHECK_DEF): no design in it"
}

# Flow settings: the config.mk's plain assignments, without make's expansion.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    unreadable "$key in $::env(CHECK_CONFIG)"
  }
  dict get $settings $key
}

set level [$block getName]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_floorplan: $level, $::env(CHECK_DEF), die [format %.2f $die_width] x [format %.2f $die_height] um"

switch $level {
  encap_lane {
    set target 56.0
    set top_layer M6
    set supply_layers {M6}
    set sram_count 6
  }
  tunnel_table {
    set target 62.0
    set top_layer M6
    set supply_layers {M6}
    set sram_count 16
  }
  capstan_encap {
    set target ""
    set top_layer M7
    set supply_layers {M8 M9}
    set sram_count 0
  }
  default {
    unreadable "$::env(CHECK_DEF): unknown level $level"
  }
}

# Sides a pin touches, from its shapes against the die edges.
proc pin_sides {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
    }
  }
  lsort -unique $sides
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return ""
  }
  lindex [$bpin getBoxes] 0
}

# Ports matching a pattern that are not on the named side.
proc off_side {pattern side} {
  set count 0
  set names {}
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    if {$side ni [pin_sides $bterm]} {
      lappend wrong [$bterm getName]
    }
  }
  list $count $wrong
}

proc check_side {rule pattern side} {
  lassign [off_side $pattern $side] count wrong
  if {$count == 0} {
    result FAIL $rule "no port matches $pattern"
  } elseif {[llength $wrong]} {
    result FAIL $rule "[llength $wrong] of $count $pattern pins off the $side edge, such as [lindex $wrong 0]"
  } else {
    result PASS $rule "$count $pattern pins on the $side edge"
  }
}

# CELLS AND MACROS
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops {}
set rams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match fakeram* $name]} {
      lappend rams $inst
    } else {
      lappend partitions $inst
    }
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} {
      lappend flops $inst
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# The target holds for the routed layout. Clock tree, hold buffers and timing
# repair add 2 to 4 points after placement in these macro-heavy cores, so a
# placed layout must lie within 6 points below the target and may not pass it.
# A routed one must lie within 2 points of it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set signal_nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set routed [expr {2 * $wired > $signal_nets}]
set figure "[format %.1f $utilization]% (cells [format %.0f $cell_area], macros [format %.0f $macro_area], core [format %.0f $core_area] um2, taps [format %.0f $tap_area] um2 aside)"
if {$target eq ""} {
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
  }
  result NOT_CHECKED utilization "$figure, no target at this level; own cells fill [format %.1f [expr {100.0 * $cell_area / $free}]]% of the top's rows"
} else {
  if {$routed} {
    set low [expr {$target - 2}]
    set high [expr {$target + 2}]
  } else {
    set low [expr {$target - 6}]
    set high $target
  }
  set bound "bound [format %.0f $low] to [format %.0f $high]% for a [expr {$routed ? "routed" : "placed"}] layout, target [format %.0f $target]%"
  if {$utilization < $low || $utilization > $high} {
    result FAIL utilization "$figure, $bound"
  } else {
    result PASS utilization "$figure, $bound"
  }
}

# MACRO ORIENTATION
# A fakeram's pins lie on one edge, so they face west when the middle of its
# signal pins lies west of the middle of the macro.
if {[llength $rams] != $sram_count} {
  result FAIL sram_count "[llength $rams] fakeram instances, $sram_count expected"
}
if {[llength $rams]} {
  set wrong {}
  foreach ram $rams {
    set box [$ram getBBox]
    set xs {}
    foreach iterm [$ram getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {![llength $xs] || [tcl::mathfunc::max {*}$xs] >= $middle} {
      lappend wrong "[$ram getName] ([$ram getOrient])"
    }
  }
  if {[llength $wrong]} {
    result FAIL sram_orientation "[llength $wrong] of [llength $rams] SRAMs with pins not facing west, such as [lindex $wrong 0]"
  } else {
    result PASS sram_orientation "[llength $rams] SRAMs, pins facing west"
  }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set max_setting [setting MAX_ROUTING_LAYER]
set max_layer [$tech findLayer $max_setting]
if {$max_layer eq "NULL"} {
  result FAIL layer_settings "MAX_ROUTING_LAYER $max_setting is no layer"
} elseif {[$max_layer getRoutingLevel] > $top_number} {
  result FAIL layer_settings "MAX_ROUTING_LAYER $max_setting is above $top_layer"
} else {
  result PASS layer_settings "signals routed from [setting MIN_ROUTING_LAYER] to $max_setting, at most $top_layer"
}

set wrong {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
          lappend supply_wrong "[$bterm getName] on $layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
}
if {[llength $wrong]} {
  result FAIL pin_layers "[llength $wrong] signal pin shapes above $top_layer, such as [lindex $wrong 0]"
} else {
  result PASS pin_layers "signal pins at most on $top_layer"
}

set supply_pins [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
set special {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict incr special [[$box getTechLayer] getName]
    }
  }
}
set missing [lmap layer $supply_layers { expr {[dict exists $special $layer] ? [continue] : $layer} }]
set top_supply [lindex $supply_layers end]
set above {}
dict for {layer count} $special {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
    lappend above $layer
  }
}
if {$supply_pins == 0 || [llength $supply_wrong] || [llength $missing] || [llength $above]} {
  result FAIL supply_layers "supply pins $supply_pins, off [join $supply_layers /]: [llength $supply_wrong]; layers without straps: $missing; straps above $top_supply on: $above"
} else {
  result PASS supply_layers "supply pins on [join $supply_layers /], straps on [join [lsort [dict keys $special]] " "]"
}

if {$wired} {
  set wrong {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach shape [wire_shapes $net] {
      if {[[lindex $shape 0] getRoutingLevel] > $top_number} {
        lappend wrong [$net getName]
        break
      }
    }
  }
  if {[llength $wrong]} {
    result FAIL wire_layers "[llength $wrong] nets routed above $top_layer, such as [lindex $wrong 0]"
  } else {
    result PASS wire_layers "$wired of $signal_nets signal nets routed, every wire at most on $top_layer"
  }
} else {
  result NOT_CHECKED wire_layers "no signal wires in this layout yet"
}

# SCAN CHAINS
# Until the chains are stitched every scan flop shifts into itself.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return ""
}

set scan_flops [lsearch -all -inline -regexp [lmap flop $flops { list [[$flop getMaster] getName] $flop }] {^SDF}]
set scan_flops [lmap entry $scan_flops { lindex $entry 1 }]
set plain [expr {[llength $flops] - [llength $scan_flops]}]
set heads {}
set next {}
set self 0
foreach flop $scan_flops {
  set source [driver_of [$flop findITerm SI]]
  # Buffers and inverters between stages belong to the chain.
  while {[lindex $source 0] eq "pin"} {
    set inst [[lindex $source 1] getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} break
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} break
    set source [driver_of [lindex $inputs 0]]
  }
  if {[lindex $source 0] eq "port"} {
    lappend heads $flop
  } elseif {[lindex $source 0] eq "pin"} {
    set from [[lindex $source 1] getInst]
    if {$from eq $flop} {
      incr self
    } else {
      dict lappend next [$from getName] $flop
    }
  }
}
if {[llength $scan_flops] == 0 && $plain == 0} {
  result NOT_CHECKED scan_chains "no flops at this level"
} elseif {[llength $heads] == 0 && [dict size $next] == 0} {
  result NOT_CHECKED scan_chains "chains not stitched: [llength $scan_flops] scan flops ($self shifting into themselves), $plain flops without scan; the 300-flop rule is not checked"
} else {
  set longest 0
  set seen 0
  set over 0
  foreach head $heads {
    set length 0
    set flop $head
    while {$flop ne ""} {
      incr length
      incr seen
      set following [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : {}}]
      set flop [lindex $following 0]
      if {$length > [llength $scan_flops]} break
    }
    set longest [expr {max($longest, $length)}]
    if {$length > 300} {
      incr over
    }
  }
  set text "[llength $heads] chains, longest $longest flops, [expr {[llength $scan_flops] - $seen}] scan flops on no chain from a port, $plain flops without scan"
  if {$over || $seen != [llength $scan_flops] || $plain} {
    result FAIL scan_chains "$text; at most 300 flops a chain, every flop on one"
  } else {
    result PASS scan_chains "$text; at most 300 flops a chain"
  }
}

# LEVEL RULES
if {$level eq "encap_lane"} {
  check_side ingress_side ing_* north
  check_side egress_side egr_* south
}
if {$level eq "tunnel_table"} {
  check_side lookup_side req_* west
  check_side response_side rsp_* west
  check_side write_side cfg_* west
}

if {$level eq "capstan_encap"} {
  # OUTLINE
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - 1.2) > 0.005} {
    result FAIL outline "width to height [format %.3f $ratio], 1.2 required"
  } else {
    result PASS outline "width to height [format %.3f $ratio]"
  }

  # KEEP-OUT
  set keepout [setting TOP_KEEPOUT]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[$die xMax] - round($keepout * $dbu)}]
  set y0 [expr {[$die yMax] - round($keepout * $dbu)}]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          lappend inside "pin [$bterm getName]"
        }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [shape_layer $box]
        if {[$layer getRoutingLevel] <= 7 && [overlaps $box $x0 $y0 $x1 $y1]} {
          incr wires
        }
      }
    }
    if {[$net isSpecial]} continue
    foreach shape [wire_shapes $net] {
      lassign $shape layer sx0 sy0 sx1 sy1
      set layer_level [$layer getRoutingLevel]
      if {$layer_level > 0 && $layer_level <= 7 && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
        incr wires
      }
    }
  }
  set guarded {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend guarded [[$box getTechLayer] getName]
    }
  }
  set unguarded [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {$layer in $guarded ? [continue] : $layer} }]
  set text "$keepout x $keepout um: [llength $inside] cells or pins, $wires M1 to M7 shapes inside; routing blockage missing on: [expr {[llength $unguarded] ? $unguarded : "none"}]"
  if {[llength $inside] || $wires || [llength $unguarded]} {
    if {[llength $inside]} {
      append text ", such as [lindex $inside 0]"
    }
    result FAIL keepout $text
  } else {
    result PASS keepout $text
  }

  # PARTITIONS
  set lanes {}
  set table ""
  foreach inst $partitions {
    switch [[$inst getMaster] getName] {
      encap_lane {
        regexp {(\d+)} [$inst getName] -> index
        lappend lanes [list $index $inst]
      }
      tunnel_table {
        set table $inst
      }
    }
  }
  set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
  if {[llength $lanes] != 4 || $table eq ""} {
    result FAIL partitions "[llength $lanes] lanes and [expr {$table ne ""}] table placed, four and one expected"
  } else {
    set orients [lsort -unique [lmap lane $lanes { $lane getOrient }]]
    set xs [lmap lane $lanes { [$lane getBBox] xMin }]
    if {[llength $orients] != 1} {
      result FAIL lane_orientation "lanes in orientations $orients"
    } else {
      result PASS lane_orientation "every lane $orients, table [$table getOrient]"
    }
    if {$xs ne [lsort -integer $xs] || [lindex $xs end] > [[$table getBBox] xMin]} {
      result FAIL lane_order "lanes not in order from the west, table not east of them"
    } else {
      result PASS lane_order "lane 0 westmost, table east of lane 3"
    }

    # CHANNELS
    set row [concat $lanes [list $table]]
    set gaps {}
    set bad {}
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [[lindex $row [expr {$i - 1}]] getBBox]
      set east [[lindex $row $i] getBBox]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      lappend gaps [format %.2f $gap]
      if {$gap < 0 || $gap > 12.0} {
        lappend bad [format %.2f $gap]
      }
    }
    set lane_box [[lindex $lanes 0] getBBox]
    set column [um [expr {[$lane_box xMin] - [$die xMin]}]]
    set north [um [expr {[$die yMax] - [$lane_box yMax]}]]
    set south [um [expr {[$lane_box yMin] - [$die yMin]}]]
    if {[llength $bad]} {
      result FAIL channels "channels $gaps um, at most 12"
    } else {
      result PASS channels "channels $gaps um, at most 12"
    }
    set text "west column [format %.2f $column], north strip [format %.2f $north], south strip [format %.2f $south] um"
    set step 0.5
    if {abs($column - [setting TOP_WEST_COLUMN]) > $step || abs($north - [setting TOP_NORTH_STRIP]) > $step || abs($south - [setting TOP_SOUTH_STRIP]) > $step} {
      result FAIL strips "$text, against settings [setting TOP_WEST_COLUMN], [setting TOP_NORTH_STRIP], [setting TOP_SOUTH_STRIP]"
    } else {
      result PASS strips "$text, as set"
    }

    # STREAM PINS
    # Each lane's ingress pins stand on the north edge within the lane's span,
    # its egress pins on the south edge within it.
    set lane_master [[lindex $lanes 0] getMaster]
    foreach {pattern side rule} {ing_* north ingress_side egr_* south egress_side} {
      set count 0
      set wrong {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        incr count
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
          lappend wrong $name
          continue
        }
        set width 0
        foreach mterm [$lane_master getMTerms] {
          if {[string match "$base\\\[*" [$mterm getName]]} {
            incr width
          }
        }
        set width [expr {$width ? $width : 1}]
        set lane [lindex $lanes [expr {$index / $width}]]
        set box [pin_box $bterm]
        set span [$lane getBBox]
        if {$lane eq "" || $box eq "" || $side ni [pin_sides $bterm] || [$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
          lappend wrong $name
        }
      }
      if {$count == 0} {
        result FAIL $rule "no $pattern pins"
      } elseif {[llength $wrong]} {
        result FAIL $rule "[llength $wrong] of $count $pattern pins off the $side edge of their lane, such as [lindex $wrong 0]"
      } else {
        result PASS $rule "$count $pattern pins on the $side edge within their lane, lane 0 westmost"
      }
    }
  }

  # WEST PINS
  foreach pattern {rst_n scan_en scan_in* scan_out*} {
    check_side west_side $pattern west
  }
}

# CLOCK PIN
# The clock enters every level at the middle of its west edge, where the top's
# tree climbs the west column or drops in a channel.
set clock [$block findBTerm clk]
set box [expr {$clock eq "NULL" ? "" : [pin_box $clock]}]
if {$box eq ""} {
  result FAIL clock_pin "no placed clk pin"
} else {
  set offset [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $die_height / 2}]
  set text "clk [format %.2f $offset] um from the middle of the west edge"
  if {"west" ni [pin_sides $clock] || abs($offset) > 2.0} {
    result FAIL clock_pin "$text, at most 2 um"
  } else {
    result PASS clock_pin "$text, at most 2 um"
  }
}

puts "check_floorplan: $level: $passed passed, $failed failed, $unchecked not checked"
write_check_items
exit [expr {$failed ? 1 : 0}]

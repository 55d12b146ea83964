# LEGALITY OF A LAYOUT
# Reads LAYOUT_DB and writes the figures that the integration gate holds to
# zero into LAYOUT_GATE: illegal cells, macros outside the die or overlapping,
# supply pins on no net, and signal nets left without wires once routed.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_GATE) w]

# PLACEMENT
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts $message
  set illegal 1
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts $out "placement_failed $illegal"
puts $out "unplaced_instances $unplaced"

# MACROS
set die [$block getDieArea]
set macro_boxes {}
set macros_outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro outside the die: [$inst getName]"
    incr macros_outside
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_overlaps 0
set count [llength $macro_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $macro_boxes $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $macro_boxes $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "macros overlap: $name_a $name_b"
      incr macro_overlaps
    }
  }
}
puts $out "macros_outside $macros_outside"
puts $out "macro_overlaps $macro_overlaps"

# SUPPLY PINS
set floating_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$floating_supply < 10} {
        puts "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr floating_supply
    }
  }
}
puts $out "floating_supply_pins $floating_supply"

# ROUTING
# A layout counts as routed once any signal net carries a wire.
set routed 0
set unrouted 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  } else {
    lappend signal_nets [$net getName]
  }
}
if {$routed} {
  set unrouted [llength $signal_nets]
  foreach name [lrange $signal_nets 0 9] {
    puts "net without wires: $name"
  }
}
puts $out "routed $routed"
puts $out "unrouted_nets $unrouted"
close $out

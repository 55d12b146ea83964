set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(FAULT_LEFS)]} {
  foreach lef $::env(FAULT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(FAULT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# A straight wire on one layer, added to the first signal net.
proc add_wire {layer x0 y0 x1 y1} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} break
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "fault: a $layer wire on [$net getName]"
}

switch $::env(FAULT) {
  keepout {
    # A standard cell of the top in the middle of the keep-out
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        break
      }
    }
    set x [expr {[$die xMax] - 30 * $dbu}]
    set y [expr {[$die yMax] - 30 * $dbu}]
    $inst setLocation $x $y
    puts "fault: [$inst getName] moved to ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  keepout_wire {
    # An M4 wire of the top through the keep-out
    set y [expr {[$die yMax] - 30 * $dbu}]
    add_wire M4 [expr {[$die xMax] - 50 * $dbu}] $y [expr {[$die xMax] - 10 * $dbu}] $y
  }
  layer {
    # An M7 wire in a partition, which may route up to M6 only
    set x [expr {[$die xMax] / 2}]
    add_wire M7 $x [expr {10 * $dbu}] $x [expr {30 * $dbu}]
  }
  sram {
    # A fakeram turned to MY, so that its pins face east
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        break
      }
    }
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "fault: [$inst getName] turned to MY"
  }
  chain {
    # A stitched scan flop made to shift into itself, which cuts its chain
    set broken ""
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set si [$inst findITerm SI]
      set net [$si getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst && [string match SDF* [[[$other getInst] getMaster] getName]]} {
          set broken $inst
        }
      }
      if {$broken ne ""} break
    }
    if {$broken eq ""} {
      error "floorplan_faults: no stitched scan chain in $::env(FAULT_DEF)"
    }
    set si [$broken findITerm SI]
    $si disconnect
    $si connect [[$broken findITerm QN] getNet]
    puts "fault: [$broken getName] shifts into itself"
  }
  pin {
    # An ingress pin of the top on the south edge
    set bterm [$block findBTerm {ing_data[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
    $bpin setPlacementStatus FIRM
    puts "fault: ing_data\[0\] moved to the south edge"
  }
  channel {
    # Lane 1 moved 6 um east, so that its west channel passes 12 um
    set inst [$block findInst u_lane1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 6 * $dbu}] $y
    puts "fault: u_lane1 moved 6 um east"
  }
  default {
    error "floorplan_faults: unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_OUT)

source scripts/kit_lefs.tcl
foreach lef [kit_lefs $::env(PLATFORM_DIR)] {
  read_lef $lef
}
read_def $::env(FAULT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || [regexp {^(TAPCELL|DECAP)} $name]} continue
    lappend cells $inst
  }
  return $cells
}

switch $::env(FAULT) {
  slvt {
    # Two cells in five moved to their SLVT twins
    set moved 0
    set count 0
    foreach inst [logic_cells] {
      incr count
      if {$count % 5 > 1} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr moved
      }
    }
    puts "fault: $moved of $count cells moved to SLVT"
  }
  hold {
    # Hold buffers added until they hold 8% of the cell area
    set master [$db findMaster HB4xp67_ASAP7_75t_R]
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total 0.0
    set hold 0.0
    foreach inst [logic_cells] {
      set cell [$inst getMaster]
      set cell_area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
      set total [expr {$total + $cell_area}]
      if {[string match HB* [$cell getName]] || [regexp {^hold\d+$} [$inst getName]]} {
        set hold [expr {$hold + $cell_area}]
      }
    }
    set added 0
    while {$hold < 0.08 * $total} {
      odb::dbInst_create $block $master fault_hold$added
      set hold [expr {$hold + $area}]
      set total [expr {$total + $area}]
      incr added
    }
    puts "fault: $added HB4 cells added"
  }
  sram {
    # One SRAM taken out, which leaves the core too empty
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} break
    }
    puts "fault: [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
  default {
    error "targets_faults: unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_OUT)

# KEEP-OUT PINS
# The M8 and M9 straps may cross the keep-out, but no pin may stand in it. An
# M9 strap that reaches into it is split at its south edge, and the part below
# stays a pin, so that the east half of the table is fed from straight above.
set block [ord::get_db_block]
set die [$block getDieArea]
set size [expr {round($::env(TOP_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set x0 [expr {[$die xMax] - $size}]
set y0 [expr {[$die yMax] - $size}]
set removed 0
set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    set kept {}
    set clipped 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMax] <= $x0 || [$box yMax] <= $y0} {
        lappend kept [list $layer {*}$shape]
        continue
      }
      incr clipped
      if {[$box yMin] >= $y0} continue
      lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] $y0]
      set found 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
          if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ne $shape} continue
          set type [$sbox getWireShapeType]
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $y0 $type
          odb::dbSBox_create $swire $layer [$box xMin] $y0 [$box xMax] [$box yMax] $type
          odb::dbSBox_destroy $sbox
          incr split
          set found 1
          break
        }
        if {$found} break
      }
      if {!$found} {
        utl::error FLW 912 "Keep-out: no strap of [$net getName] under its pin at $shape."
      }
    }
    if {$clipped == 0} continue
    incr removed $clipped
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}
utl::info FLW 911 "Keep-out: $removed supply pin shapes reach into it, $split straps split at its edge."

# GRID CHECK
# Cells are not placed yet, so the grid is checked as it stands; a part of
# either net that is cut off stops the flow here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

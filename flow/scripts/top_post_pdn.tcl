# KEEP-OUT PINS
# The M8 and M9 straps may cross the keep-out, but no pin may stand in it, so
# the supply pin shapes there are taken out of the pins and stay as wires.
set block [ord::get_db_block]
set die [$block getDieArea]
set size [expr {round($::env(TOP_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set x0 [expr {[$die xMax] - $size}]
set y0 [expr {[$die yMax] - $size}]
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $x0 && [$box yMax] > $y0} {
        incr removed
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $kept] == [llength [$bpin getBoxes]]} continue
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}
utl::info FLW 911 "Keep-out: $removed supply pin shapes taken out of the pins."

# GRID CHECK
# Cells are not placed yet, so the grid is checked as it stands; a part of
# either net that is cut off stops the flow here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SRAM COLUMNS
# Replica r stands in column r from the west and bank b in row b from the
# south, pins facing west. Each column has its logic channel on its west side,
# and the east column is flush with the core's east edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set pitch [expr {double([$core xMax] - [$core xMin]) / $dbu / 4}]
set gap 1.05

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {g_replica\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> replica bank]} {
    error "SRAM [$inst getName] is not in a replica bank"
  }
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$left + ($replica + 1) * $pitch - $sram_width}]
  set y [expr {$bottom + $bank * ($sram_height + $gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# HOLD ROOM
# Each SRAM input needs about 50 ps of hold. A soft blockage keeps global
# placement out of a strip beside each column's pins, and leaves it to the
# hold buffers that the legalizer puts there later.
set halo $::env(MACRO_ROWS_HALO_X)
for {set replica 0} {$replica < 4} {incr replica} {
  set x [expr {$left + ($replica + 1) * $pitch - $sram_width - $halo}]
  create_blockage -region [list [expr {$x - 4}] $bottom $x [expr {$bottom + 4 * ($sram_height + $gap)}]] -soft
}

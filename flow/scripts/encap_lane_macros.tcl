# TEMPLATE SRAMS
# Two columns of three along the east edge, pins facing west, the east column
# flush with the core. Words 0 to 2 stand in the west column and 3 to 5 in the
# east one, from the south. The channel between the columns takes the east
# column's pin wires up to M5 and M6.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu + $::env(LANE_SRAM_BOTTOM)}]
set channel $::env(LANE_SRAM_CHANNEL)
set gap 1.05
set site 0.054

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 6} {
  error "the lane holds [llength $names] SRAMs, not 6"
}

set index 0
foreach name $names {
  set master [[$block findInst $name] getMaster]
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {$index / 3}]
  set x [expr {$right - (2 - $column) * $sram_width - (1 - $column) * $channel}]
  set x [expr {floor($x / $site) * $site}]
  set y [expr {$bottom + ($index % 3) * ($sram_height + $gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  incr index
}

# HOLD ROOM
# Each SRAM input needs about 50 ps of hold. A soft blockage keeps global
# placement out of a strip beside the west column's pins, and leaves it to the
# hold buffers that the legalizer puts there later. The channel between the
# columns serves the east column.
set halo $::env(MACRO_ROWS_HALO_X)
set x [expr {$right - 2 * $sram_width - $channel - $halo}]
create_blockage -region [list [expr {$x - 4}] $bottom $x [expr {$bottom + 3 * ($sram_height + $gap)}]] -soft

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]

set west_column $::env(TOP_WEST_COLUMN)
set north_strip $::env(TOP_NORTH_STRIP)
set south_strip $::env(TOP_SOUTH_STRIP)
set channel $::env(TOP_CHANNEL)
set table_channel $::env(TOP_TABLE_CHANNEL)
set table_bottom $::env(TOP_TABLE_BOTTOM)
set keepout $::env(TOP_KEEPOUT)

# Macro origins sit on the M5 track and site grid in x and on the M4 and M6
# track grid in y, so that partition pins line up with the top's tracks.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
proc snap_near {value step} {
  expr {round($value / $step) * $step}
}
set x_step 0.432
set y_step 0.192

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top_floorplan: no abstract for $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# PARTITIONS
set lanes {}
set table ""
foreach inst [$block getInsts] {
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
  error "top_floorplan: expected four encap_lane and one tunnel_table, found [llength $lanes] and [expr {$table ne ""}]"
}

lassign [master_size encap_lane] lane_width lane_height
lassign [master_size tunnel_table] table_width table_height

set lane_y [snap_near $south_strip $y_step]
if {$lane_y + $lane_height > $die_height - $north_strip + $y_step / 2} {
  error "top_floorplan: lanes of $lane_height um leave less than $north_strip um for the north strip"
}

set x $west_column
foreach lane $lanes {
  set x [snap_near $x $x_step]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}

# The table stands low, so that the lookup buses of lanes 0 to 2 meet its
# lowest pins from the south strip, and its top edge must stay below the
# keep-out. Its channel to lane 3 is the widest, because those buses climb it.
set table_x [snap_down [expr {$x - $channel + $table_channel}] $x_step]
set table_y [snap_near $table_bottom $y_step]
if {$table_y + $table_height > $die_height - $keepout} {
  error "top_floorplan: the table's top edge at [expr {$table_y + $table_height}] um reaches into the keep-out"
}
if {$table_x + $table_width > $core_right} {
  error "top_floorplan: the row of partitions ends at [expr {$table_x + $table_width}] um, past the core's $core_right um"
}
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
$table setPlacementStatus FIRM

# CHANNELS
# Soft blockages keep the top's logic out of the channels between partitions,
# which carry the partitions' buses and the clock drops. Global routing
# overflowed at the channels' mouths while the placer filled them; repair and
# the clock tree may still put buffers there.
set row_partitions [concat $lanes [list $table]]
for {set i 1} {$i < [llength $row_partitions]} {incr i} {
  set west [[lindex $row_partitions [expr {$i - 1}]] getBBox]
  set east [[lindex $row_partitions $i] getBBox]
  set bottom [expr {max([$west yMin], [$east yMin])}]
  set top [expr {min([$west yMax], [$east yMax])}]
  set blockage [odb::dbBlockage_create $block [$west xMax] $bottom [$east xMin] $top]
  $blockage setSoft
}

# The west column between the strips carries the clock climb, the reset and
# scan enable and every scan wire of the west edge, so a soft blockage keeps
# the top's logic out of it. The placer had put about 6,700 cells there, 900
# of them flops, and in one run 1,333 nets then had to leave the column,
# whose edge 1,314 tracks cross, so global routing failed.
set first_lane [[lindex $lanes 0] getBBox]
set blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [$first_lane yMin] [$first_lane xMin] [$first_lane yMax]]
$blockage setSoft

# KEEP-OUT
# The corner holds no top cells, pins or M1 to M7 wires, so its rows go and
# every signal layer is blocked there.
set keep_x [expr {round(($die_width - $keepout) * $dbu)}]
set keep_y [expr {round(($die_height - $keepout) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keep_x - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}
set keepout_box [list $keep_x $keep_y [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout_box
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout_box
}

# STREAM PINS
# Each ingress and egress pin stands on the die edge straight above or below
# the lane pin that its retiming register feeds or is fed by.
proc lane_pin_x {lane name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [$lane findITerm $name]
  if {$iterm eq "NULL"} {
    error "top_floorplan: [$lane getName] has no pin $name"
  }
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

proc bus_width {master name} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match "$name\\\[*" [$mterm getName]]} {
      incr count
    }
  }
  expr {$count ? $count : 1}
}

set lane_master [[ord::get_db] findMaster encap_lane]
foreach {pattern edge} {ing_* top egr_* bottom} {
  set y [expr {$edge eq "top" ? $die_height : 0.0}]
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [bus_width $lane_master $base]
      set lane [lindex $lanes [expr {$index / $width}]]
      set lane_pin [expr {$width == 1 ? $base : "$base\[[expr {$index % $width}]\]"}]
    } else {
      error "top_floorplan: stream port $name is no bus"
    }
    place_pin -pin_name $name -layer M5 -location [list [lane_pin_x $lane $lane_pin] $y] -force_to_die_boundary
  }
}

# WEST PINS
# The clock enters at mid-height. Scan inputs, reset and scan enable stand at
# the north strip's end and scan outputs at the south strip's, which carry
# them east to the partitions' corner pins.
set lane_top [expr {$lane_y + $lane_height}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en scan_in[*]}] -region left:[expr {$lane_top - 30}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [get_ports {scan_out[*]}] -region left:1-[expr {$lane_y + 30}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* -exclude right:*

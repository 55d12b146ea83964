source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# REPLY STAGE
# The reply stage takes the decoder's reply in the north strip and feeds the
# reply merge at lane 0's egress, so an inclusive region holds it in the south
# strip at lane 0's west end. Left free, it spread along the west column
# between them, and its clock gate's tree took 430 ps. Cells outside a region
# are kept out of it, so the box is sized for its own cells at 35%, and the
# region follows the scan swap, which replaces the flops. Global routing
# overflowed with a like region for the decoder in the north strip, and with
# this one at 20% in the middle of the strip over lane 0.
proc strip_region {name corner height direction patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "top_floorplan: no cell for region $name"
  }
  lassign $corner x0 y0
  set width [expr {ceil($area / 0.35 / $height)}]
  set y1 [expr {$y0 + $direction * $height}]
  set box [lmap value [list $x0 [expr {min($y0, $y1)}] [expr {$x0 + $width}] [expr {max($y0, $y1)}]] {
    expr {round($value * $dbu)}
  }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 921 [format "Region %s holds %d cells of %.1f um2 in %.1f x %.1f um." $name [llength $members] $area $width $height]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_lane [[$block findInst u_lane0] getBBox]
set reply_west [expr {double([$first_lane xMin]) / $dbu}]
set lane_south [expr {double([$first_lane yMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
strip_region reply_region [list $reply_west $core_south] [expr {$lane_south - $core_south}] 1 {
  {^reply_[a-z_]+(\[[0-9]+\])?\$_DFF}
  {^u_reply_gate\.}
}

# PORT REGISTER REGIONS
# The first register behind each bus input, and the last one ahead of each bus
# output, is kept in an inclusive region beside its pins. The bus budget leaves
# these paths a quarter of the period, which a wire across the partition would
# take up. Ports whose logic reaches more than two registers are left free.
proc port_registers {ports} {
  set names {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    set cells {}
    foreach pin $pins {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      if {[get_property $cell is_sequential]} {
        dict set cells [get_full_name $cell] 1
      }
    }
    if {[dict size $cells] > 0 && [dict size $cells] <= 2} {
      lappend names {*}[dict keys $cells]
    }
  }
  return [lsort -unique $names]
}

proc port_region {name box ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach register [port_registers $ports] {
    set inst [$block findInst $register]
    if {$inst ne "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 920 "Region $name holds $count port registers."
}

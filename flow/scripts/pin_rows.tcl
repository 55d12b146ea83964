proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Tracks of a layer across an edge, in um, between two positions along it.
proc edge_tracks {layer from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    set um [dbu_to_um $position]
    if {$um >= $from && $um <= $to} {
      lappend tracks $um
    }
  }
  return $tracks
}

# The x spans of the M5 strap pairs of flow/scripts/pdn.tcl, widened by a
# spacing on each side. A pin on such a track could not leave the edge.
proc strap_spans {} {
  set core [[ord::get_db_block] getCoreArea]
  set x [dbu_to_um [$core xMin]]
  set right [dbu_to_um [$core xMax]]
  set pair [expr {2 * $::env(GRID_M5_WIDTH) + $::env(GRID_M5_SPACING)}]
  set spans {}
  for {set start [expr {$x + $::env(GRID_M5_OFFSET)}]} {$start < $right} {set start [expr {$start + $::env(GRID_M5_PITCH)}]} {
    lappend spans [list [expr {$start - 0.06}] [expr {$start + $pair + 0.06}]]
  }
  return $spans
}

proc free_tracks {layer from to} {
  set tracks [edge_tracks $layer $from $to]
  if {$layer ne "M5"} {
    return $tracks
  }
  set spans [strap_spans]
  set free {}
  foreach track $tracks {
    set taken 0
    foreach span $spans {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $track
    }
  }
  return $free
}

# Ports in name order: bit 0 first, buses by index.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Places the ports in the order given, spread evenly over the span from..to (um)
# of one edge. West to east on the north and south edges, south to north on the
# west and east edges.
proc place_pin_row {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set tracks [free_tracks $layer $from $to]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$count > [llength $tracks]} {
    error "place_pin_row: $count pins on $edge between $from and $to, but only [llength $tracks] free tracks of $layer"
  }
  set length 0.192
  set width 0.024
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  if {$step < 2 && $count > 1} {
    utl::warn FLW 900 "place_pin_row: pins on $edge stand closer than two tracks"
  }
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {$count > 1 ? round($index * $step) : [llength $tracks] / 2}]]
    switch $edge {
      north {
        set location [list $track [expr {[dbu_to_um [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
      south {
        set location [list $track [expr {[dbu_to_um [$die yMin]] + $length / 2}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {[dbu_to_um [$die xMin]] + $length / 2}] $track]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[dbu_to_um [$die xMax]] - $length / 2}] $track]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Bits of lane LANE in a bus of WIDTH bits a lane.
proc lane_bits {bus lane width} {
  set names {}
  for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
    lappend names $bus\[$bit\]
  }
  return $names
}

read_db $::env(BRANCH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BRANCH_FIGURES) w]

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc row {args} {
  global out
  puts $out [join $args \t]
}

# DIE AND KEEP-OUT
# The keep-out is the placement blockage in the die's northeast corner.
set die [$block getDieArea]
row die [microns [$die xMax]] [microns [$die yMax]]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  puts "clock_branches: no blockage in the northeast corner of the die"
  exit 1
}
row keepout [microns [$keepout xMin]] [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]]

# The first branch point must exist. A trunk may also feed the table's
# branch through a root buffer of its own, and lengths count from whichever
# point a path passes.
foreach point $::env(BRANCH_POINT) {
  set branch_point [$block findInst $point]
  if {$branch_point eq "NULL" && $point ne [lindex $::env(BRANCH_POINT) 0]} {
    continue
  }
  if {$branch_point eq "NULL"} {
    puts "clock_branches: no branch point $point"
    exit 1
  }
  lassign [centre [$branch_point getBBox]] centre_x centre_y
  row branch_point $point [microns $centre_x] [microns $centre_y]
}

# PARTITIONS
# The gap to the keep-out is the larger of the horizontal and vertical
# distances, zero where the two overlap in both.
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {encap_lane tunnel_table}} continue
  set box [$inst getBBox]
  set gap_x [expr {max(0, [$keepout xMin] - [$box xMax], [$box xMin] - [$keepout xMax])}]
  set gap_y [expr {max(0, [$keepout yMin] - [$box yMax], [$box yMin] - [$keepout yMax])}]
  row partition [$inst getName] $master [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [microns [expr {max($gap_x, $gap_y)}]]
  lappend partitions [$inst getName]
}

# BRANCHES
# Walks from the clock pin through the cells whose names match the trunk
# patterns, keeping for each net the path of cells that leads to it.
proc trunk_cell {name} {
  foreach pattern $::env(BRANCH_PATTERNS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set port [$block findBTerm $::env(BRANCH_PORT)]
set start [centre [$port getBBox]]
set queue [list [list [$port getNet] [list [list $::env(BRANCH_PORT) {*}$start]]]]
set found {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net path
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set place [centre [$iterm getBBox]]
    if {$name in $partitions} {
      dict set found $name [concat $path [list [list $name {*}$place]]]
      continue
    }
    if {![trunk_cell $name]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set exit [centre [$output getBBox]]
      lappend queue [list [$output getNet] [concat $path [list [list $name {*}$place] [list $name {*}$exit]]]]
    }
  }
}

foreach name $partitions {
  if {![dict exists $found $name]} {
    puts "clock_branches: no trunk path from $::env(BRANCH_PORT) to $name"
    exit 1
  }
  set path [dict get $found $name]
  set length 0
  set from_point 0
  set cells 0
  set past_point 0
  set previous ""
  foreach point $path {
    lassign $point cell x y
    if {$previous ne ""} {
      lassign $previous before px py
      set step [expr {abs($x - $px) + abs($y - $py)}]
      incr length $step
      if {$past_point} {
        incr from_point $step
      }
    }
    if {$cell in $::env(BRANCH_POINT)} {
      set past_point 1
    }
    set previous $point
  }
  set cells [llength [lsort -unique [lmap point [lrange $path 1 end-1] {lindex $point 0}]]]
  lassign [lindex $path end] pin pin_x pin_y
  row branch $name $cells [microns $length] [microns $from_point] [microns $pin_x] [microns $pin_y]
}
row end
close $out
exit 0

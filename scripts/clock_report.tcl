# Clock arrivals of the whole block at one corner, timed flat: the top's
# routed netlist with the partitions' routed netlists in place of their
# abstracts, each with its own extracted parasitics. Every figure is taken
# from the arrival at the clock port, and the script exits with 1 when a
# limit is missed or a figure can't be read. A partition's registers count
# below its tap, the top's below the root of the tree that they hang on.
# Below a tap the plan's split holds (tap_to_register). A root of the top
# stands on the trunk, and its registers are brought to the partitions' mean
# arrival by a chain below it, so the root keeps what the total insertion
# leaves after its own arrival: insertion less the root's arrival.
set failures {}
source [file join [file dirname [info script]] check_items.tcl]

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# An arrival that can't be read fails the report as an item of its own.
proc no_arrival {text} {
  fail $text
  check_item arrivals ERROR
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# DESIGN
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
  if {![file exists $netlist]} {
    puts "FAIL no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_TOP_SPEF)
set partitions {}
foreach {instance spef} $::env(CLOCK_PARTITION_SPEFS) {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL no partition $instance in $::env(CLOCK_TOP)"
    exit 1
  }
  read_spef -path $instance $spef
  lappend partitions $instance
}
set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set limits $::env(CLOCK_LIMITS)
set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc judge {item name value limit} {
  if {$value eq ""} {
    check_item $item ERROR
  } else {
    set status [expr {$limit eq "" ? "NONE" : ($value > $limit ? "FAIL" : "PASS")}]
    check_item $item $status [format %.1f $value] max [expr {$limit eq "" ? "-" : $limit}] ps
  }
  if {$value eq ""} {
    fail "$name can't be read"
    line [format "%-28s %10s  %s" $name "unread" [expr {$limit eq "" ? "no limit" : [format "limit %6.1f ps  FAIL" $limit]}]]
    set verdict unread
  } elseif {$limit eq ""} {
    line [format "%-28s %7.1f ps  no limit at this corner" $name $value]
    set verdict none
  } elseif {$value > $limit} {
    fail [format "%s %.1f ps over the limit of %.1f ps" $name $value $limit]
    line [format "%-28s %7.1f ps  limit %6.1f ps  FAIL" $name $value $limit]
    set verdict FAIL
  } else {
    line [format "%-28s %7.1f ps  limit %6.1f ps  pass" $name $value $limit]
    set verdict pass
  }
  figure figure $name [expr {$value eq "" ? "unread" : [format %.1f $value]}] [expr {$limit eq "" ? "-" : $limit}] $verdict
}

# Limits hold at the corner that they are set for. Elsewhere the figures are
# reported unjudged.
proc limit {name} {
  global limits
  expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}
}

# FIGURES FILE
# Tab-separated rows for the clock and hold notes, closed by a row "end".
set figures ""
if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) ne ""} {
  set figures [open $::env(CLOCK_FIGURES) w]
}
proc figure {args} {
  global figures
  if {$figures ne ""} {
    puts $figures [join $args \t]
  }
}
figure corner $::env(CLOCK_CORNER) $::env(CLOCK_MODE)

# CLOCK PORT
set port [get_ports $::env(CLOCK_PORT)]
set origin [arrival $port]
if {$origin eq ""} {
  puts "FAIL no arrival at the clock port"
  exit 1
}
line "corner $::env(CLOCK_CORNER), mode $::env(CLOCK_MODE), arrivals from the clock port at [format %.1f $origin] ps"

# TAPS
# A partition's tap arrival is that at the first cells behind its clock pin,
# the ends of the top's tap net.
set taps {}
foreach instance $partitions {
  set first ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$::env(CLOCK_PORT)]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set value [arrival $pin]
    if {$value ne "" && ($first eq "" || $value < $first)} {
      set first $value
    }
  }
  if {$first eq ""} {
    no_arrival "no clock arrival behind $instance/$::env(CLOCK_PORT)"
    dict set taps $instance ""
  } else {
    dict set taps $instance [expr {$first - $origin}]
    line [format "tap %-24s %7.1f ps" $instance [expr {$first - $origin}]]
    figure tap $instance [format %.1f [expr {$first - $origin}]]
  }
}

# ROOTS
# A register of the top counts from the root of the top's tree that it hangs
# on, the first cell on its way up whose name matches the root pattern. The
# root is kept as {name arrival}.
set roots {}
proc root_of {net} {
  global roots origin
  set visited {}
  set found ""
  while {1} {
    set name [get_full_name $net]
    if {[dict exists $roots $name]} {
      set found [dict get $roots $name]
      break
    }
    lappend visited $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[string match $::env(CLOCK_ROOT_PATTERN) [get_full_name $cell]]} {
      set value [arrival $driver]
      if {$value ne ""} {
        set found [list [get_full_name $cell] [expr {$value - $origin}]]
      }
      break
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    }
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects $inputs]
  }
  foreach name $visited {
    dict set roots $name $found
  }
  return $found
}

set levels [concat $partitions [list top]]
foreach level $levels {
  dict set earliest $level ""
  dict set latest $level ""
  dict set middle $level 0.0
  dict set middles $level 0
}
set deepest_below_tap ""
set deepest_below_root ""
set root_budget_used ""
set deepest_from_port ""
set unread 0
set untapped 0
set groups {}
set registers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach instance $partitions {
    if {[string first "$instance/" $name] == 0} {
      set level $instance
      break
    }
  }
  set value [arrival $pin]
  if {$value eq ""} {
    incr unread
    continue
  }
  incr registers
  set value [expr {$value - $origin}]
  if {[dict get $earliest $level] eq "" || $value < [dict get $earliest $level]} {
    dict set earliest $level $value
  }
  if {[dict get $latest $level] eq "" || $value > [dict get $latest $level]} {
    dict set latest $level $value
  }
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $early] && abs($early) < 1e6} {
    dict set middle $level [expr {[dict get $middle $level] + ($early - $origin + $value) / 2.0}]
    dict incr middles $level
  }
  if {$deepest_from_port eq "" || $value > $deepest_from_port} {
    set deepest_from_port $value
  }
  if {$level eq "top"} {
    lassign [root_of [get_nets -of_objects $pin]] group start
  } else {
    set group $level
    set start [dict get $taps $level]
  }
  if {$start eq ""} {
    incr untapped
    continue
  }
  set below [expr {$value - $start}]
  if {$level eq "top"} {
    # The root whose registers leave the least of the total after its own
    # arrival: start plus depth is largest.
    if {$root_budget_used eq "" || $value > $root_budget_used} {
      set root_budget_used $value
      set deepest_below_root [list $below $start $group]
    }
  } elseif {$deepest_below_tap eq "" || $below > $deepest_below_tap} {
    set deepest_below_tap $below
  }

  # Each register group: its start, count, earliest, latest and sum.
  if {![dict exists $groups $group]} {
    dict set groups $group [list $start 0 $value $value 0.0]
  }
  lassign [dict get $groups $group] group_start count first last sum
  dict set groups $group [list $group_start [incr count] [expr {min($first, $value)}] [expr {max($last, $value)}] [expr {$sum + $value}]]
}
if {$registers == 0} {
  no_arrival "no register clock pin with an arrival"
}
if {$unread > 0} {
  no_arrival "$unread register clock pins without an arrival"
}
if {$untapped > 0} {
  no_arrival "$untapped register clock pins on no tap or root"
}

foreach level $levels {
  if {[dict get $latest $level] eq ""} {
    no_arrival "no register arrival in $level"
    continue
  }
  line [format "registers %-18s %7.1f to %7.1f ps" $level [dict get $earliest $level] [dict get $latest $level]]
  if {[dict get $middles $level] == 0} {
    no_arrival "no early arrival in $level"
    continue
  }
  figure registers $level [format %.1f [dict get $earliest $level]] [format %.1f [dict get $latest $level]] \
    [format %.1f [expr {[dict get $middle $level] / [dict get $middles $level]}]]
}
line "$registers register clock pins"
figure count $registers
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] group_start count first last sum
  figure group $group [format %.1f $group_start] $count [format %.1f $first] [format %.1f $last] [format %.1f [expr {$sum / $count}]]
}

# FIGURES
set tap_values [lsearch -all -inline -not -exact [dict values $taps] ""]
set spread ""
set pin_to_tap ""
if {[llength $tap_values] == [llength $partitions] && [llength $tap_values] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
  set pin_to_tap [tcl::mathfunc::max {*}$tap_values]
}
judge tap_spread "tap spread" $spread [limit tap_spread]
judge pin_to_tap "insertion, pin to tap" $pin_to_tap [limit pin_to_tap]
judge tap_to_register "insertion, tap to register" $deepest_below_tap [limit tap_to_register]
set root_depth ""
set root_limit ""
if {$deepest_below_root ne ""} {
  lassign $deepest_below_root root_depth root_start root_name
  line [format "deepest root of the top: %s at %.1f ps" $root_name $root_start]
  if {[limit insertion] ne ""} {
    set root_limit [format %.1f [expr {[limit insertion] - $root_start}]]
  }
}
judge root_to_register "insertion, root to register" $root_depth $root_limit
judge insertion "insertion, pin to register" $deepest_from_port [limit insertion]

set all_early [lsearch -all -inline -not -exact [dict values $earliest] ""]
set all_late [lsearch -all -inline -not -exact [dict values $latest] ""]
set overall ""
if {[llength $all_late] == [llength $levels]} {
  set overall [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]
}
judge skew "skew overall" $overall [limit skew]
foreach level $levels {
  set skew ""
  if {[dict get $latest $level] ne ""} {
    set skew [expr {[dict get $latest $level] - [dict get $earliest $level]}]
  }
  judge skew/$level "skew in $level" $skew [limit level_skew]
}

figure end
if {$figures ne ""} {
  close $figures
}
write_check_items
if {[llength $failures]} {
  line "clock report: [llength $failures] failures"
  close $report
  exit 1
}
line "clock report: all limits met"
close $report
exit 0

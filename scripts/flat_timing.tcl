set failed 0
source [file join [file dirname [info script]] check_items.tcl]

proc unreadable {text} {
  puts "flat_timing: cannot read $text"
  exit 2
}

# result STATUS NAME TEXT ?SLACK? records a slack in ps against 0. A FAIL
# without a slack is an item that could not be judged.
proc result {status name text {slack -}} {
  global failed
  if {$status eq "FAIL"} {
    incr failed
  }
  puts [format "%-5s %-28s %s" $status $name $text]
  if {$slack eq "-"} {
    check_item $name [expr {$status eq "FAIL" ? "ERROR" : $status}]
  } else {
    check_item $name $status [format %.1f $slack] min 0 ps
  }
}

# INPUTS
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SDC FLAT_OUT FLAT_TOP_STAGE FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TABLE_NETLIST FLAT_TABLE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "the setting $name, which is empty"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set stage $::env(FLAT_TOP_STAGE)
if {$corner ni {SS FF}} {
  unreadable "corner $corner, which is neither SS nor FF"
}
if {$mode ni {func shift}} {
  unreadable "mode $mode, which is neither func nor shift"
}
file mkdir $out
set tag ${mode}_$corner

foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TABLE_NETLIST FLAT_TABLE_SPEF} {
  if {![file readable $::env($name)]} {
    unreadable $::env($name)
  }
}

# NETLISTS
# One corner a session: with several corners loaded the clock latencies mix.
foreach library $::env(FLAT_LIBS) {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    unreadable "$library [expr {[info exists message] ? $message : ""}]"
  }
}
foreach name {FLAT_LANE_NETLIST FLAT_TABLE_NETLIST FLAT_TOP_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} {
    unreadable "$::env($name): $message"
  }
}
if {[catch {link_design capstan_encap} message]} {
  unreadable "the linked design capstan_encap: $message"
}
set lanes [lsort [lmap cell [get_cells -regexp {u_lane[0-9]+}] { get_full_name $cell }]]
set table [get_full_name [get_cells u_table]]
if {[llength $lanes] != 4 || [get_property [get_cells u_table] ref_name] ne "tunnel_table"
    || [lsort -unique [lmap lane $lanes { get_property [get_cells $lane] ref_name }]] ne "encap_lane"} {
  unreadable "the hierarchy: lanes $lanes, table $table; four encap_lane and one tunnel_table expected"
}

# PARASITICS
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  unreadable "$::env(FLAT_TOP_SPEF): $message"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(FLAT_LANE_SPEF)} message]} {
    unreadable "$::env(FLAT_LANE_SPEF) for $lane: $message"
  }
}
if {[catch {read_spef -path $table $::env(FLAT_TABLE_SPEF)} message]} {
  unreadable "$::env(FLAT_TABLE_SPEF) for $table: $message"
}

# Drivers with loads but no parasitics. A partition's must all be annotated,
# since its SPEF is extracted from its routed layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_top 0
set bare_partition {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  if {[regexp {^u_(lane\d|table)/} $name]} {
    lappend bare_partition $name
  } else {
    incr bare_top
  }
}

if {$stage eq "place"} {
  puts "flat_timing: $mode at $corner; the top is placed only, its wires estimated from placement ($::env(FLAT_TOP_SPEF)), the partitions extracted"
} else {
  puts "flat_timing: $mode at $corner; the top's $stage stage and the partitions extracted"
}
if {[llength $bare_partition]} {
  result FAIL annotation/$tag "[llength $bare_partition] loaded partition nets without parasitics, such as [lindex $bare_partition 0]"
} else {
  result PASS annotation/$tag "every loaded partition net annotated; $bare_top loaded top drivers without parasitics (wire taken as none)"
}

# CLOCK NETWORK OF THE TOP
# Leaf loads of a net, through the partitions' clock pins.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Walks the top's clock from its port through clock gates and buffers. Fills
# the lists of the top's clock sinks, the partitions' first tree cells, the
# loads of the port's own net and the top's gates, each as {input output}.
set top_sinks {}
set partition_roots {}
set top_gates {}
set root_loads {}
set root [get_nets -of_objects [get_ports clk]]
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [leaf_loads $net] {
    set name [get_full_name $pin]
    if {[regexp {^u_(lane\d|table)/} $name]} {
      lappend partition_roots $pin
      continue
    }
    if {$net eq $root} {
      lappend root_loads $pin
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend top_gates [list $pin $output]
      lappend nets [get_nets -of_objects $output]
    } else {
      lappend top_sinks $pin
    }
  }
}
# A built tree has a buffer for every few dozen sinks, a placed top only its
# clock gates.
set tree_built [expr {[llength $top_gates] > [llength $top_sinks] / 64}]

# Mean arrival midway between early and late of a rising clock at register
# clock pins, in the time unit of the libraries.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

set partition_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^u_(lane\d|table)/} [get_full_name $pin]]} {
    lappend partition_sinks $pin
  }
}

# IDEAL TRUNK
# Without the top's tree its clock is one net of thousands of loads, which
# would put nanoseconds of latency on every path. Until the tree is built the
# trunk is taken as ideal: every partition pin gets the clock at once with
# 40 ps of slew, and the top's own registers at the partitions' mean register
# arrival, as the plan balances them. The trunk's OCV and the tap spread are
# then not in the figures.
set ideal_slew 40
if {!$tree_built} {
  # The clock is made here to measure the partitions' trees, and the SDC
  # makes it again.
  create_clock -name clk -period 740 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set clock_port [get_ports clk]
  foreach pin $partition_roots {
    set_assigned_delay -net -from $clock_port -to $pin 0
  }
  set_assigned_transition $ideal_slew $partition_roots
  set balance [mean_arrival $partition_sinks]
  foreach pin $root_loads {
    set_assigned_delay -net -from $clock_port -to $pin $balance
  }
  foreach gate $top_gates {
    lassign $gate input output
    set_assigned_delay -cell -from $input -to $output 0
    foreach pin [leaf_loads [get_nets -of_objects $output]] {
      set_assigned_delay -net -from $output -to $pin 0
    }
  }
  set_assigned_transition $ideal_slew [concat $top_sinks {*}$top_gates]
  puts [format "flat_timing: top clock tree not built (%d gates for %d sinks); trunk ideal, partitions' own trees propagated, top registers at %.1f ps" \
    [llength $top_gates] [llength $top_sinks] $balance]
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  unreadable "$::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
set lane_sinks {}
set table_sinks {}
foreach pin $partition_sinks {
  if {[string match u_table/* [get_full_name $pin]]} {
    lappend table_sinks $pin
  } else {
    lappend lane_sinks $pin
  }
}
set arrivals [format "mean register arrival: lanes %.1f, table %.1f, top %.1f ps" \
  [mean_arrival $lane_sinks] [mean_arrival $table_sinks] [mean_arrival $top_sinks]]
puts "flat_timing: $arrivals"
with_output_to_variable latency { report_clock_latency -digits 1 }
set file [open $out/clock_$tag.rpt w]
puts $file "$arrivals\n$latency"
close $file

# WHOLE DESIGN
proc worst {side} {
  set slack [sta::worst_slack -$side]
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}
}

# Ends that miss, as a count and by the level that owns them.
proc failing_ends {args} {
  with_output_to_variable text { report_checks {*}$args -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end }
  set owners [dict create top 0 lanes 0 table 0]
  foreach line [split $text \n] {
    if {![regexp {^(\S+).*\(VIOLATED\)} $line -> end]} continue
    if {[string match u_table/* $end]} {
      dict incr owners table
    } elseif {[regexp {^u_lane\d/} $end]} {
      dict incr owners lanes
    } else {
      dict incr owners top
    }
  }
  set count [tcl::mathop::+ {*}[dict values $owners]]
  format "%d ends miss (top %d, lanes %d, table %d)" $count [dict get $owners top] [dict get $owners lanes] [dict get $owners table]
}

set checks {hold min}
if {$corner eq "SS"} {
  set checks {setup max hold min}
}
foreach {check side} $checks {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/${check}_$tag.rpt
  set slack [worst $side]
  if {$slack eq "none"} {
    result FAIL "$check/$tag" "no constrained path"
  } elseif {$slack < 0} {
    result FAIL "$check/$tag" [format "%.1f ps, %s, %s" $slack [failing_ends -path_delay $side] $out/${check}_$tag.rpt] $slack
  } else {
    result PASS "$check/$tag" [format "%+.1f ps" $slack] $slack
  }
}

# CROSS-PARTITION PATHS
# Every direction between the levels, taken whole and for each lane copy.
set lane_regs {}
set table_regs {}
set top_regs {}
foreach lane $lanes {
  dict set copy_regs $lane {}
}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[string match u_table/* $name]} {
    lappend table_regs $cell
  } elseif {[regexp {^(u_lane\d)/} $name -> lane]} {
    lappend lane_regs $cell
    dict lappend copy_regs $lane $cell
  } else {
    lappend top_regs $cell
  }
}
set top_from [concat $top_regs [all_inputs]]
set top_to [concat $top_regs [all_outputs]]
set groups [list \
  lane_to_top $lane_regs $top_to \
  lane_to_table $lane_regs $table_regs \
  table_to_lane $table_regs $lane_regs \
  top_to_lane $top_from $lane_regs \
  top_to_table $top_from $table_regs \
  table_to_top $table_regs $top_to]
foreach lane $lanes {
  set copy [string range $lane 2 end]
  set regs [dict get $copy_regs $lane]
  lappend groups ${copy}_to_top $regs $top_to top_to_$copy $top_from $regs \
    ${copy}_to_table $regs $table_regs table_to_$copy $table_regs $regs
}

# Slack of the first path in a report, or none.
proc report_slack {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return none
}

# WORST PATHS AND THEIR COMMON CLOCK PATH
# The worst path of a group is reported again with its clock expanded. The
# common clock path ends at the last pin that the launch and capture clock
# paths share, where the reconvergence credit is taken. A port startpoint's
# clock path is that of its reference register.
proc path_line {line} {
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
    return [list $pin $time]
  }
  return ""
}

proc worst_path {side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set source [expr {[string first / $start_name] < 0 ? [get_ports $start_name] : [get_cells -of_objects $start]}]
  with_output_to_variable text {
    report_checks -path_delay $side -from $source -to $finish -format full_clock_expanded -digits 1
  }
  set section launch
  set launch {}
  set capture {}
  set previous ""
  set launch_clock ""
  set crpr 0.0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> credit]} {
      set crpr [expr {abs($credit)}]
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} $line -> time] && $section eq "launch" && $launch_clock eq ""} {
      if {[lindex [path_line $line] 0] eq $start_name} {
        set launch_clock $previous
      }
      set previous $time
    }
    set point [path_line $line]
    if {$point eq ""} continue
    lappend $section {*}$point
  }
  set data_arrival [expr {[$end data_arrival_time] * 1e12}]
  if {$launch_clock eq "" || ![dict size $capture]} {
    unreadable "the clock paths of the worst $side path from $start_name to [get_full_name $finish]"
  }
  set capture_pins [dict keys $capture]
  set capture_clock [dict get $capture [lindex $capture_pins end]]
  set common none
  set common_launch 0.0
  set common_capture 0.0
  foreach pin [lreverse $capture_pins] {
    if {[dict exists $launch $pin]} {
      set common $pin
      set common_launch [dict get $launch $pin]
      set common_capture [dict get $capture $pin]
      break
    }
  }
  list [format %.1f [get_property $end slack]] $start_name [get_full_name $finish] \
    $launch_clock $capture_clock [format %.1f [expr {$data_arrival - $launch_clock}]] \
    $common $common_launch $common_capture $crpr
}

set figures [open $out/figures_$tag.tsv w]
puts $figures [join [list session $mode $corner $stage] \t]
puts $figures [join [list arrival [mean_arrival $lane_sinks] [mean_arrival $table_sinks] [mean_arrival $top_sinks]] \t]
foreach {check side} $checks {
  puts $figures [join [list check $check whole [worst $side]] \t]
  foreach {group from to} $groups {
    set file $out/${check}_${group}_$tag.rpt
    report_checks -path_delay $side -from $from -to $to -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $file
    set slack [report_slack $file]
    if {$slack eq "none"} {
      result FAIL "$check/$group/$tag" "no path, where every group has some"
      continue
    }
    if {$slack < 0} {
      result FAIL "$check/$group/$tag" [format "%.1f ps, %s, %s" $slack \
        [failing_ends -path_delay $side -from $from -to $to] $file] $slack
    } else {
      result PASS "$check/$group/$tag" [format "%+.1f ps" $slack] $slack
    }
    set path [worst_path $side $from $to]
    if {$path eq ""} {
      unreadable "the worst $check path of $group, which its report has"
    }
    puts $figures [join [concat [list path $check $group] $path] \t]
  }
}
puts $figures end
close $figures

puts "flat_timing: $tag: $failed failed"
write_check_items
exit [expr {$failed ? 1 : 0}]

set failed 0
set passed 0
source [file join [file dirname [info script]] check_items.tcl]

# result STATUS RULE TEXT ?FIGURE SENSE LIMIT UNIT? prints an ERROR, a rule
# whose input is missing or unreadable, as a FAIL. CI can't list an ERROR.
proc result {status rule text args} {
  global failed passed
  if {$status eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
  puts [format "%-5s %-14s %s" [expr {$status eq "ERROR" ? "FAIL" : $status}] $rule $text]
  check_item $rule $status {*}$args
}

proc unreadable {text} {
  puts "check_targets: cannot read $text"
  exit 2
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc read_text {file} {
  if {![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
foreach name {TARGETS_DEF TARGETS_FLOORPLAN_LOG TARGETS_IR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "the setting $name, which is empty"
  }
}
if {![file readable $::env(TARGETS_DEF)]} {
  unreadable $::env(TARGETS_DEF)
}
source [file join [file dirname [info script]] kit_lefs.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lefs [kit_lefs $platform]
if {[info exists ::env(TARGETS_LEFS)]} {
  lappend lefs {*}$::env(TARGETS_LEFS)
}
foreach lef $lefs {
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    unreadable "$lef [expr {[info exists message] ? $message : ""}]"
  }
}
if {[catch {read_def $::env(TARGETS_DEF)} message]} {
  unreadable "$::env(TARGETS_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "$::env(TARGETS_DEF): no design in it"
}
set level [$block getName]

# Each level's targets. The drop shares split the 3% of each rail as 1.0%
# inside a partition and 2.0% in the top.
switch $level {
  encap_lane {
    set floorplan_rules utilization
    set drop_share 1.0
  }
  tunnel_table {
    set floorplan_rules utilization
    set drop_share 1.0
  }
  capstan_encap {
    set floorplan_rules {channels keepout}
    set drop_share 2.0
  }
  default {
    unreadable "$::env(TARGETS_DEF): unknown level $level"
  }
}
set slvt_limit 32.0
set hold_limit 7.0
puts "check_targets: $level, $::env(TARGETS_DEF)"

# FLOORPLAN RULES
# Utilization, channels and the keep-out are judged by the floorplan check on
# the same layout, whose log is read here.
set floorplan [read_text $::env(TARGETS_FLOORPLAN_LOG)]
if {![regexp -line "^check_floorplan: $level, $::env(TARGETS_DEF)," $floorplan]} {
  foreach rule $floorplan_rules {
    result ERROR $rule "$::env(TARGETS_FLOORPLAN_LOG) holds no floorplan check of $::env(TARGETS_DEF)"
  }
} else {
  foreach rule $floorplan_rules {
    if {[regexp -line "^(PASS|FAIL)\\s+$rule\\s+(.*)\$" $floorplan -> status text]} {
      result $status $rule $text
    } else {
      result ERROR $rule "no $rule result in $::env(TARGETS_FLOORPLAN_LOG)"
    }
  }
}

# CELLS
# Cells are the level's own standard cells without taps, fillers and decaps,
# as the floorplan check counts them.
# A hold buffer is counted from two sides, and the target is judged on their
# union, which is the larger figure: every buffer that hold repair inserted
# (named holdN), even after setup repair resized it, and every instance of a
# hold buffer master (HB1 to HB4). The flow leaves the HB cells free for hold
# repair, but placement buffering also takes HB1 for port buffers and
# rebuffers, so the named cells alone are given beside the union.
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set repair_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set repaired [regexp {^hold\d+$} [$inst getName]]
  if {$repaired} {
    set repair_area [expr {$repair_area + $area}]
  }
  if {$repaired || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  result ERROR slvt "no standard cells in $::env(TARGETS_DEF)"
  result ERROR hold_buffers "no standard cells in $::env(TARGETS_DEF)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "%.1f%% (%d of %d cells), at most %.0f%%" $share $slvt $cells $slvt_limit]
  result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] slvt $text [format %.1f $share] max $slvt_limit %

  set share [expr {100.0 * $hold_area / $cell_area}]
  set text [format "%.2f%% of cell area (%d cells, %.1f of %.1f um2; hold repair's own cells %.2f%%), under %.0f%%" \
    $share $hold_cells $hold_area $cell_area [expr {100.0 * $repair_area / $cell_area}] $hold_limit]
  result [expr {$share < $hold_limit ? "PASS" : "FAIL"}] hold_buffers $text [format %.2f $share] max $hold_limit %
}

# STATIC DROP
# The worst drop of each rail from the voltage files of the drop estimate,
# against the supply that its log gives for VDD.
set log [read_text $::env(TARGETS_IR)ir.log]
if {![regexp -line {^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $log -> supply] || $supply <= 0} {
  result ERROR ir_drop "no VDD supply voltage in $::env(TARGETS_IR)ir.log"
} else {
  set drops {}
  set missing {}
  foreach rail {vdd vss} {
    set file $::env(TARGETS_IR)ir_$rail.csv
    set channel [expr {[file readable $file] ? [open $file] : ""}]
    if {$channel eq "" || [gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      lappend missing $file
      continue
    }
    set worst ""
    set count 0
    while {[gets $channel line] >= 0} {
      set voltage [lindex [split $line ,] end]
      if {![string is double -strict $voltage]} continue
      set drop [expr {$rail eq "vdd" ? $supply - $voltage : $voltage}]
      if {$worst eq "" || $drop > $worst} {
        set worst $drop
      }
      incr count
    }
    close $channel
    if {$count == 0} {
      lappend missing $file
    } else {
      dict set drops $rail [expr {100.0 * $worst / $supply}]
    }
  }
  if {[llength $missing]} {
    result ERROR ir_drop "no voltages in [join $missing {, }]"
  } else {
    set worst [tcl::mathfunc::max {*}[dict values $drops]]
    set text [format "VDD %.2f%%, VSS %.2f%% of %.2f V, at most %.1f%% at this level" [dict get $drops vdd] [dict get $drops vss] $supply $drop_share]
    result [expr {$worst <= $drop_share ? "PASS" : "FAIL"}] ir_drop $text [format %.2f $worst] max $drop_share %
  }
}

puts "check_targets: $level: $passed passed, $failed failed"
write_check_items
exit [expr {$failed ? 1 : 0}]

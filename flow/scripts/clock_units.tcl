proc view_table {text type slew} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $type]
  if {![regexp $pattern $text -> template values]} {
    error "clock_units: the view has no $type clock tree path"
  }
  set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "clock_units: the view has no transition index for $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc partition_insertion {inst {scene slow}} {
  set file [open [file join $::env(TOP_VIEWS) [[$inst getMaster] getName]_$scene.lib]]
  set text [read $file]
  close $file
  set slew [get_property [get_pins [$inst getName]/clk] slew_max_rise]
  expr {([view_table $text min $slew] + [view_table $text max $slew]) / 2}
}

# A pin behind an odd count of inverters sees the clock's rising edge fall.
proc clock_mid_arrival {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late] &&
      ![regexp {\(clk \^\) r [-:]+ f ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock_units: no arrival of the clock's rising edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# clock_registers_below PIN lists the register clock pins that the output PIN
# reaches through buffers and inverters, without crossing a clock gate.
proc clock_registers_below {pin} {
  set found {}
  set queue [list [get_nets -of_objects $pin]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_nets -quiet -of_objects $output] ne ""} {
          lappend queue [get_nets -of_objects $output]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend found $load
      }
    }
  }
  return $found
}

proc clock_mean_arrival {registers {scene slow}} {
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [clock_mid_arrival $pin $scene]}]
  }
  expr {$sum / [llength $registers]}
}

# partition_mean_arrival gives the partitions' mean register arrival at one
# corner, each partition's clock pin plus the insertion of its view.
proc partition_mean_arrival {{scene slow}} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set insertion [partition_insertion $inst $scene]
      lappend arrivals [expr {[clock_mid_arrival [get_pins [$inst getName]/clk] $scene] + $insertion}]
      utl::info FLW 942 [format "Partition %s: %.1f ps of insertion in its %s view." [$inst getName] $insertion $scene]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# clock_units lists the top's units of registers, each as its name, the input
# pin ahead of which its chain of delay buffers stands, and its registers:
# every root of registers and every clock gate.
proc clock_units {} {
  set units {}
  foreach cell [get_cells clock_root_*] {
    set name [get_full_name $cell]
    if {[string match clock_root_gates_* $name]} continue
    set registers [clock_registers_below [get_pins $name/Y]]
    if {[llength $registers]} {
      lappend units [list $name [get_pins $name/A] $registers]
    }
  }
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $cell]
    set registers [clock_registers_below [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $registers]} {
      lappend units [list $name [get_pins $name/CLK] $registers]
    }
  }
  return $units
}

# input_registers names the registers that the top's functional inputs reach
# with no register between, as a dictionary. The clock and the scan ports are
# left out.
proc input_registers {} {
  set found {}
  set ports {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![regexp {^(clk|scan_en|scan_in)} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# output_registers names the registers that reach the top's functional
# output ports with no register between, as a dictionary.
proc output_registers {} {
  set found {}
  set ports {}
  foreach port [get_ports -filter "direction == output" *] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend ports $port
    }
  }
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# unit_lead REGISTERS INPUTS SCENE OUTPUTS gives the share of the partitions'
# mean arrival by which a unit stands ahead of it at one corner: where most of
# its registers take inputs, TOP_INPUT_LEAD percent at FF and
# TOP_INPUT_LEAD_SLOW percent at SS, or TOP_DUAL_LEAD and TOP_DUAL_LEAD_SLOW
# where most of those also drive outputs, else none.
proc unit_lead {registers inputs {scene fast} {outputs {}}} {
  set count 0
  set both 0
  foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $inputs $name]} {
      incr count
      if {[dict exists $outputs $name]} {
        incr both
      }
    }
  }
  if {2 * $count <= [llength $registers]} {
    return 0.0
  }
  set kind [expr {2 * $both > $count ? "DUAL" : "INPUT"}]
  expr {$::env(TOP_${kind}_LEAD[expr {$scene eq "slow" ? "_SLOW" : ""}]) / 100.0}
}

# PORT REFERENCES FOR REPAIR
# The SDC counts the port budgets from the register nearest the mean clock
# arrival. In a session with both corners that is a compromise register of
# the top, in a session of one corner another one, and in flat timing a
# register of the partitions, whose early and late arrivals lie farther
# apart. On top-168 the repair's reference stood 13.2 ps kinder than flat
# timing's on the egress outputs' hold at FF, their setup at SS and the
# inputs' hold at SS. The repair therefore times the ports against two
# registers of the top: an early one that arrives no later than any of those
# references at each corner, and a late one that arrives no earlier.

# run_port_references runs the sessions of port_reference.tcl side by side,
# for each corner flat in the program of flat timing and the top alone in
# OpenSTA, which sign-off's timing runs (REFERENCE_EXE_FLAT and _TOP). Their
# SDC helpers take the mean by different means: on top-170 sign-off took a
# register at SS whose late arrival stood 3.5 ps beyond the bound that the
# router's sessions had given. Every reading runs them again, because the
# register nearest the mean moves with each round (flat timing's by 1.6 ps
# at SS over the rounds of top-170). It returns the bounds as
# {early {corner ps} late {corner ps}}.
proc run_port_references {netlist spef} {
  set sessions {}
  foreach corner {SS FF} scene {slow fast} {
    set runs [list \
      flat [list $::env(PORT_LIBS_$corner) [list $::env(PORT_LANE_NETLIST) $::env(PORT_TABLE_NETLIST) $netlist] \
        [list $spef - $::env(PORT_LANE_SPEF) u_lane* $::env(PORT_TABLE_SPEF) u_table]] \
      top [list [concat $::env(PORT_LIBS_$corner) $::env(PORT_VIEWS_$corner)] [list $netlist] [list $spef -]]]
    foreach {level inputs} $runs {
      lassign $inputs libraries netlists spefs
      set log [file join $::env(REPORTS_DIR) signoff_eco_reference_${level}_$corner.log]
      set ::env(REFERENCE_LIBS) $libraries
      set ::env(REFERENCE_NETLISTS) $netlists
      set ::env(REFERENCE_SPEFS) $spefs
      set ::env(REFERENCE_SDC) $::env(LEVEL_SDC)
      set channel [open "|$::env(REFERENCE_EXE_[string toupper $level]) -no_init -threads $::env(REFERENCE_THREADS) -exit \
        $::env(FLOW_SCRIPTS)/port_reference.tcl >& $log" w]
      lappend sessions [list $channel $log $level $corner $scene]
    }
  }

  set bounds {}
  foreach session $sessions {
    lassign $session channel log level corner scene
    if {[catch {close $channel} message]} {
      error "port_bounds: the $level session at $corner failed ($log): $message"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^REFERENCE (\S+) (\S+) (\S+)$} $text -> pin early late]} {
      error "port_bounds: no reference register in $log"
    }
    utl::info FLW 960 [format "Port reference, %s at %s: %s, %.1f to %.1f ps." $level $corner $pin $early $late]
    if {![dict exists $bounds early $scene] || $early < [dict get $bounds early $scene]} {
      dict set bounds early $scene $early
    }
    if {![dict exists $bounds late $scene] || $late > [dict get $bounds late $scene]} {
      dict set bounds late $scene $late
    }
  }
  return $bounds
}

# Early and late arrival (ps) of a rising clock at a register's clock pin.
proc scene_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  list $early $late
}

# bounding_register SIDE SCENES BOUNDS picks the top register whose arrivals
# bound the references' at both corners, and where none does, the shortfall
# (ps) that the port delay makes up. Of those it takes the one with the least
# excess at the corners where the delay binds (SCENES).
proc bounding_register {side scenes bounds} {
  set best ""
  set best_cost 1e9
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set gaps {}
    foreach scene {slow fast} {
      set arrival [scene_arrival $pin $scene]
      if {$arrival eq ""} break
      lassign $arrival early late
      set bound [dict get $bounds $side $scene]
      dict set gaps $scene [expr {$side eq "early" ? $early - $bound : $bound - $late}]
    }
    if {[dict size $gaps] != 2} continue
    set short [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $gaps]])}]
    set cost 0.0
    foreach scene $scenes {
      set cost [expr {max($cost, $short - [dict get $gaps $scene])}]
    }
    if {$cost < $best_cost} {
      set best $pin
      set best_cost $cost
      set best_short $short
    }
  }
  if {$best eq ""} {
    error "port_bounds: no register with a rising clock"
  }
  list $best $best_short $best_cost
}

# read_sdc_bounded BOUNDS EASE reads the SDC with every port delay counted
# from a bounding register of its own: input minimum delays bind at both
# corners, input maximum and output maximum delays at SS, output minimum
# delays at FF. Maximum delays are EASE (ps) shorter, so that a setup margin
# that paths between registers are repaired to binds the ports by that much
# less.
proc read_sdc_bounded {bounds {ease 0}} {
  global port_bound port_ease
  set port_ease $ease
  foreach {need side scenes} {input_min early {slow fast} output_max early slow input_max late slow output_min late fast} {
    lassign [bounding_register $side $scenes $bounds] pin short excess
    set port_bound($need) [list $pin $short]
    utl::info FLW 961 [format "Ports' reference for %s: %s, %.1f ps short, %.1f ps beyond." \
      [string map {_ " "} $need] [get_full_name $pin] $short $excess]
  }
  rename ::set_input_delay ::port_bounds_input_delay
  rename ::set_output_delay ::port_bounds_output_delay
  proc ::set_input_delay {args} { port_bounded_delay input $args }
  proc ::set_output_delay {args} { port_bounded_delay output $args }
  set failed [catch {uplevel #0 [list read_sdc $::env(LEVEL_SDC)]} message]
  rename ::set_input_delay ""
  rename ::set_output_delay ""
  rename ::port_bounds_input_delay ::set_input_delay
  rename ::port_bounds_output_delay ::set_output_delay
  if {$failed} {
    error $message
  }
}

# A delay with a reference pin takes the bounding register of its kind, and
# moves by that register's shortfall and, for a maximum delay, by the ease.
proc port_bounded_delay {direction words} {
  global port_bound port_ease
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set minimum [expr {[lsearch -exact $words -min] >= 0}]
    set need ${direction}_[expr {$minimum ? "min" : "max"}]
    lassign $port_bound($need) pin short
    set words [lreplace $words [expr {$at + 1}] [expr {$at + 1}] $pin]
    set sign [expr {$need in {input_min output_min} ? -1 : 1}]
    set eased [expr {$minimum ? 0 : $port_ease}]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {-clock -reference_pin}} {
        incr index
      } elseif {[string is double -strict $word]} {
        set words [lreplace $words $index $index [expr {$word + $sign * $short - $eased}]]
        break
      }
    }
  }
  uplevel #0 [list ::port_bounds_${direction}_delay {*}$words]
}

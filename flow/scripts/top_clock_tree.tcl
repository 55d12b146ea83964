source $::env(FLOW_SCRIPTS)/cts_pre.tcl
source $::env(FLOW_SCRIPTS)/clock_units.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_step $::env(TOP_TRUNK_STEP)

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARTITIONS
set lanes {}
set table ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    encap_lane { lappend lanes [list [[$inst getBBox] xMin] $inst] }
    tunnel_table { set table $inst }
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4 || $table eq ""} {
  error "top_clock_tree: expected four lanes and a table, found [llength $lanes] and [expr {$table ne ""}]"
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
$clock_net setSigType CLOCK
set port_box [$clock_port getBBox]
set clock_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# DROP LINES
# Lane 0 drops in the west column beside the climb, every other partition in
# the middle of the channel on its west side. Each tap stands at the height of
# its partition's clock pin.
set core_west [microns [$core xMin]]
set column_east [microns [[[lindex $lanes 0] getBBox] xMin]]
set climb_x [expr {$core_west + 0.3 * ($column_east - $core_west)}]
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
set north_y [expr {($lane_top + [microns [$core yMax]]) / 2}]

# The supply's via stacks from M5 to M8 stand in columns through the channels.
# A drop on a column's line was routed around every stack, through 50 vias,
# and came 19 ps late, so each drop takes the line farthest from the columns.
set ::supply_columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "M7"} {
          dict set ::supply_columns [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
        }
      }
    }
  }
}
set ::supply_columns [lmap x [dict keys $::supply_columns] {microns $x}]

proc drop_line {west east} {
  set best ""
  set best_clearance -1
  set centre [expr {($west + $east) / 2}]
  for {set x [expr {$west + 1.0}]} {$x <= $east - 1.0} {set x [expr {$x + 0.064}]} {
    set clearance 1e9
    foreach column $::supply_columns {
      set clearance [expr {min($clearance, abs($x - $column))}]
    }
    if {$clearance > $best_clearance + 0.05 ||
        (abs($clearance - $best_clearance) <= 0.05 && abs($x - $centre) < abs($best - $centre))} {
      set best $x
      set best_clearance $clearance
    }
  }
  return $best
}

set taps {}
set east_of_gap [expr {$core_west + 0.4 * ($column_east - $core_west)}]
foreach part [concat $lanes [list $table]] {
  set pin [$part findITerm clk]
  if {$pin eq "NULL"} {
    error "top_clock_tree: [$part getName] has no clk pin"
  }
  set part_west [microns [[$part getBBox] xMin]]
  set drop_x [drop_line $east_of_gap $part_west]
  set east_of_gap [microns [[$part getBBox] xMax]]
  lappend taps [list [$part getName] $pin $drop_x [lindex [pin_centre $pin] 1]]
}

# TREE CELLS
proc trunk_cell {name x y master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "top_clock_tree: no cell $master for $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# branch NET POINTS MASTER PREFIX lays repeaters along the path POINTS from
# the driver of NET and returns the net that the last one drives. A repeater
# stands at each corner and at the path's end, so that every run is one
# straight wire from its driver, and each straight leg is split evenly into
# runs no longer than the step. A leg shorter than TOP_CORNER_LEG takes no
# repeater at its end. With even set, inverters come in an even count. In
# top-119 the repeaters stood at equal spacing along the whole path, and the
# router ran the wire round a corner down whichever track it found first:
# lane 2's drop wove round the supply stacks of its channel at every M8 strap
# and its tap came 9 ps after lane 3's.
set ::trunk_cells {}
set ::trunk_nets {}
proc branch {net points master prefix {even 0} {step ""}} {
  if {$step eq ""} {
    set step $::trunk_step
  }
  set legs {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$length > 0} {
      lappend legs [list $from $to $length]
    }
  }
  set parts {}
  set count 0
  foreach leg $legs {
    set length [lindex $leg 2]
    set runs [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    if {$length < $::env(TOP_CORNER_LEG) && $leg ne [lindex $legs end]} {
      set runs 0
    }
    lappend parts $runs
    incr count $runs
  }
  if {$even && [string match INV* $master] && $count % 2} {
    set longest 0
    for {set index 1} {$index < [llength $legs]} {incr index} {
      if {[lindex $legs $index 2] > [lindex $legs $longest 2]} {
        set longest $index
      }
    }
    lset parts $longest [expr {[lindex $parts $longest] + 1}]
    incr count
  }
  set index 0
  foreach leg $legs runs $parts {
    lassign $leg from to
    lassign $from x0 y0
    lassign $to x1 y1
    for {set run 1} {$run <= $runs} {incr run} {
      incr index
      set share [expr {double($run) / $runs}]
      set name [expr {$index == $count ? $prefix : "${prefix}_$index"}]
      set net [node $name [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $master $net]
    }
  }
  return $net
}

# node NAME X Y MASTER INPUT places one cell on INPUT and counts the
# inversions from the clock port to the net that it drives. The net takes a
# name of its own, because a netlist reader keeps cells and wires in one name
# space.
set ::inversions [dict create [$clock_net getName] 0]
proc node {name x y master input} {
  set inst [trunk_cell $name $x $y $master]
  [$inst findITerm A] connect $input
  set net [clock_net ${name}_out]
  [$inst findITerm Y] connect $net
  dict set ::inversions [$net getName] [expr {[dict get $::inversions [$input getName]] + [string match INV* $master]}]
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# SINKS
# Every load of the clock port moves to a tap or to a root of the top's
# registers.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# TRUNK
# A buffer at the pin drives the trunk. It climbs the west column and runs
# east in the north strip to the centre of the lanes' drops. There it splits
# into the table's branch and an H over the lanes, whose west and east points
# each feed two drops. Each branch ends in the channel at the height of its
# partition's clock pin, and the tree builder works below that point.
set repeater $::env(TOP_TRUNK_REPEATER)
set lane_repeater $::env(TOP_LANE_REPEATER)
set table_repeater $::env(TOP_TABLE_REPEATER)
set tap_buffer $::env(TOP_TAP_BUFFER)
set root_buffer $::env(TOP_ROOT_BUFFER)
set riser_repeater $::env(TOP_RISER_REPEATER)
lassign [lindex $taps 0] - - lane0_x
lassign [lindex $taps 1] - - lane1_x
lassign [lindex $taps 2] - - lane2_x
lassign [lindex $taps 3] - - lane3_x
set table_name [lindex $taps 4 0]
# The H's centre stands TOP_CENTRE_SHIFT east of the midpoint between the
# outer lanes' drops. At the midpoint the west arm, whose wire runs past the
# decoder, brought lanes 0 and 1 about 9 ps after lanes 2 and 3 (top-121).
set centre_x [expr {($lane0_x + $lane3_x) / 2 + $::env(TOP_CENTRE_SHIFT)}]
set west_x [expr {($lane0_x + $lane1_x) / 2}]
set east_x [expr {($lane2_x + $lane3_x) / 2}]

set root_x [expr {$core_west + 0.5}]
set root [node clock_trunk_root $root_x $clock_y $tap_buffer $clock_net]
set centre [branch $root [list [list $root_x $clock_y] [list $climb_x $clock_y] [list $climb_x $north_y] \
  [list $centre_x $north_y]] $repeater clock_trunk_centre 1]
set west [branch $centre [list [list $centre_x $north_y] [list $west_x $north_y]] $lane_repeater clock_trunk_west]
set east [branch $centre [list [list $centre_x $north_y] [list $east_x $north_y]] $lane_repeater clock_trunk_east]

# TAPS
# Each branch ends in the channel at its partition's clock pin, and the pin
# hangs on the branch's last net. The table's pin stands 164 um above the
# south strip and 258 um below the north one, so its branch leaves the clock
# pin through a root buffer of its own, runs down the west column and east
# along the south strip, and climbs its channel. That path is about 55 um
# longer than a lane's, and its stages drive one wire each where the H's
# stages drive two. Over the north strip the table's tap came 35 to 49 ps
# after the lanes' (trial E1). Along the south strip, where each stage drives
# one wire, it came 11.5 ps before the earliest lane (top-123), so a buffer
# beside the pin (TOP_TABLE_TAP) drives it alone. A tap
# buffer beside each lane's pin took 27 ps at SS of pure insertion, and in
# top-98 the lanes' registers reached 655.9 ps against 650. The tree builder
# works on the roots' nets only, so it leaves the branch nets and the
# partition pins alone.
#
# Risers and roots take LVT cells, like the partitions' trees. A unit whose
# path is mostly trunk and riser wire still stands about 1.34 times as late
# at SS as at FF, against 1.42 for the partitions' registers (top-123 with
# SLVT risers, top-126 with LVT).
#
# Beside each lane's tap the branch also feeds the top's own registers: a root
# buffer for those in the channels and the west column, and a riser up the
# channel to the north strip and one down to the south strip, each ending in a
# root there. A strip register then comes a riser after the tap, and its tree
# spans its own part of the strip only. The top's registers hung on roots at
# the taps, their trees crossed 200 um to the strips and were balanced to the
# deepest gated branch, 413 ps below the taps.
set south_y [expr {([microns [$core yMin]] + [microns [[[lindex $lanes 0] getBBox] yMin]]) / 2}]
set table_root [node clock_table_root $root_x [expr {$clock_y - 1.0}] $tap_buffer $clock_net]
set branch_nets {}
set roots {}
set input_roots {}
foreach tap $taps source [list $west $west $east $east $table_root] from_x [list $west_x $west_x $east_x $east_x $climb_x] {
  lassign $tap name pin drop_x tap_y
  if {$name eq $table_name} {
    set net [branch $source [list [list $root_x $clock_y] [list $climb_x $clock_y] [list $climb_x $south_y] \
      [list $drop_x $south_y] [list $drop_x $tap_y]] $table_repeater clock_branch_$name 1 $::env(TOP_TABLE_STEP)]
  } else {
    set net [branch $source [list [list $from_x $north_y] [list $drop_x $north_y] [list $drop_x $tap_y]] \
      $lane_repeater clock_branch_$name]
  }
  lappend branch_nets $net
  set odd [expr {[dict get $::inversions [$net getName]] % 2}]
  if {$odd && $name ne $table_name} {
    error "top_clock_tree: the branch to $name inverts the clock, and the top's registers hang on it"
  }
  if {$name eq $table_name && $::env(TOP_TABLE_TAP) ne ""} {
    $pin connect [node clock_tap_$name [expr {$drop_x + 1.0}] $tap_y $::env(TOP_TABLE_TAP) $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  } elseif {$odd} {
    $pin connect [node clock_tap_$name [expr {$drop_x + 1.0}] $tap_y $table_repeater $net]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  } else {
    $pin connect $net
  }
  if {$name eq $table_name} continue

  lappend roots [list [node clock_root_$name [expr {$drop_x - 1.0}] $tap_y $root_buffer $net] $drop_x $tap_y flops]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  lappend roots [list [node clock_root_gates_$name [expr {$drop_x - 1.0}] [expr {$tap_y - 1.0}] $root_buffer $net] $drop_x $tap_y gates]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  set riser_net [node clock_riser_$name [expr {$drop_x + 1.0}] [expr {$tap_y + 1.0}] $root_buffer $net]
  foreach side {north south} strip_y [list $north_y $south_y] {
    set riser [branch $riser_net [list [list $drop_x $tap_y] [list $drop_x $strip_y]] $riser_repeater clock_riser_${side}_$name 1]
    lappend roots [list [node clock_root_${side}_$name [expr {$drop_x - 1.0}] $strip_y $root_buffer $riser] $drop_x $strip_y flops]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    lappend roots [list [node clock_root_gates_${side}_$name [expr {$drop_x + 1.0}] $strip_y $root_buffer $riser] $drop_x $strip_y gates]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  }
  lappend input_roots $name
}

# ROOTS FOR INPUTS
# The registers that take the top's inputs aim ahead of the rest at FF and on
# time at SS (TOP_INPUT_LEAD), which asks for a clock path about 1.5 times as
# slow at SS as at FF, against 1.42 for the partitions' registers and 1.35 to
# 1.38 for the trunk, risers and roots. Behind a riser the input registers
# stood 6 to 14 ps after the top's mean at FF and 3 to 20 ps before it at SS
# in sign-off (top-136), and no chain could move one corner without the
# other. Each lane's input roots take the clock earlier instead, so that a
# chain of delay buffers makes up most of their insertion and sets the ratio:
# the north root from the first stage of the lane's branch, at the top of its
# drop, and the south root from the nearest stage of the table's branch
# along the south strip. A root on an inverted net is an inverter.
proc nearest_stage {prefix x y} {
  set nearest ""
  set distance 1e9
  foreach inst $::trunk_cells {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] stage_x stage_y
    set length [expr {abs([microns $stage_x] - $x) + abs([microns $stage_y] - $y)}]
    if {$length < $distance} {
      set nearest [[$inst findITerm Y] getNet]
      set distance $length
    }
  }
  return $nearest
}
proc inputs_root {name x y source} {
  set master $::env(TOP_ROOT_BUFFER)
  if {[dict get $::inversions [$source getName]] % 2} {
    set master $::env(TOP_RISER_REPEATER)
  }
  set net [node $name $x $y $master $source]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  return $net
}
foreach name $input_roots {
  set drop_x [lindex [lsearch -inline -index 0 $taps $name] 2]
  set source [nearest_stage clock_branch_$name $drop_x $north_y]
  lappend roots [list [inputs_root clock_root_inputs_north_$name [expr {$drop_x + 1.0}] [expr {$north_y + 1.0}] $source] $drop_x $north_y inputs]
  set source [nearest_stage clock_branch_$table_name $drop_x $south_y]
  lappend roots [list [inputs_root clock_root_inputs_south_$name [expr {$drop_x + 1.0}] [expr {$south_y + 1.0}] $source] $drop_x $south_y inputs]
}

# The gates whose own trees are the deepest hang on early roots at the H's
# west and east points, which lead the strip roots by a drop and a riser
# (EARLY ROOTS below).
set early_roots {}
foreach source [list $west $east] name {west east} x [list $west_x $east_x] {
  set master [expr {[dict get $::inversions [$source getName]] % 2 ? $lane_repeater : $tap_buffer}]
  lappend early_roots [node clock_root_$name $x [expr {$north_y - 1.0}] $master $source]
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
}

# SINKS ON THE ROOTS
# Each of the top's registers goes to the nearest root for registers, each
# clock gate to the nearest root for gates. A register that takes a top input
# with no register between goes to the nearest root for inputs, because its
# unit aims ahead of the rest (TOP_INPUT_LEAD). On a strip root among the
# counters, the ingress counters' first registers came 22 ps after the top's
# mean at FF, and all 256 of them missed hold at FF in sign-off (top-119). A
# gate's root is a buffer beside the registers' root with no tree of its own. With the gates on the
# registers' roots the tree builder hung one gate twelve buffers below its
# root, and that gate's 1,284 registers came 240 ps after the rest.
set inputs [input_registers]
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set kind flops
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gates
  } elseif {[dict exists $inputs [string map {\\ ""} [$inst getName]]]} {
    set kind inputs
  }
  set nearest ""
  set distance 1e9
  foreach root $roots {
    lassign $root root_net root_x root_y root_kind
    if {$root_kind ne $kind} continue
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$length < $distance} {
      set nearest $root_net
      set distance $length
    }
  }
  $iterm connect $nearest
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    set gate_roots([$inst getName]) $nearest
  }
}

# CLOCK GATES
# Each gate of the top takes TOP_GATE_CELL and stands beside its root, so
# that its own tree, built of buffers, spans the way to its registers. Where
# the placer had put it, among its registers, ICGx1 in RVT took the root's
# wire as its load: in top-84 lane 3's ingress gates stood 95 um from their
# root and took 79 ps at SS and 58 ps at FF, a stage of wire that scales
# between corners unlike the rest of the tree.
foreach net $gated_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    $gate swapMaster [$db findMaster $::env(TOP_GATE_CELL)]
    set root [lindex [lmap load [$gate_roots([$gate getName]) getITerms] {
      expr {[$load isOutputSignal] ? [$load getInst] : [continue]}
    }] 0]
    lassign [$root getLocation] x y
    $gate setLocation $x [expr {$y + [[$root getMaster] getHeight]}]
    $gate setPlacementStatus PLACED
  }
}

global_connect

# PLACEMENT OF THE TREE CELLS
# The cells go where the drawing puts them, and the legaliser moves them to
# the nearest free sites. From then on they stay, and no repair resizes them.
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $::trunk_cells {$inst getName}]
set_dont_touch [lmap net [concat [list $clock_net] $::trunk_nets] {$net getName}]

# TRUNK WIRES
# Trunk nets take a rule with double spacing on TOP_TRUNK_LAYERS, and the
# hook keeps them to those layers. Sign-off's extraction holds one width per
# layer, so it priced a 0.16 um trunk on M6 and M7 at the resistance of
# 0.032 um wire, and the taps came 46 to 65 ps later there than in the flow
# (top-101). At the least width both extractions read the same wire.
#
# The climb and lane 0's drop and risers run in the west column, where the
# column's signals coupled 10.4 fF onto lane 0's drop against 7.4 fF onto
# lane 1's in its channel, on the same length and resistance, and lane 0's
# tap came 8 ps after the others. Nets driven from the column keep twice the
# trunk's spacing.
set trunk_layers [string map {- :} $::env(TOP_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width [list $trunk_layers $::env(TOP_TRUNK_WIDTH)] -spacing [list $trunk_layers *2]
create_ndr -name clock_column -width [list $trunk_layers $::env(TOP_TRUNK_WIDTH)] -spacing [list $trunk_layers *4]
foreach net [concat [list $clock_net] $::trunk_nets] {
  set rule clock_trunk
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [microns [[[$iterm getInst] getBBox] xMin]] < $column_east} {
      set rule clock_column
    }
  }
  if {[$net getName] eq [$clock_net getName]} {
    set rule clock_column
  }
  assign_ndr -ndr $rule -net [$net getName]
}
set ::top_trunk_nets [lmap net $::trunk_nets {$net getName}]
set ::top_trunk_layers $::env(TOP_TRUNK_LAYERS)
source $::env(TOP_TRUNK_ROUTING)

# TREES BELOW THE TAPS
# The trees behind the clock gates come first. The flow's tree step then
# builds the root nets' trees, which count the gated trees' delay behind each
# gate. Built in one step, the gated trees came on top of the balanced gates,
# up to 650 ps late.
set base_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis {*}$base_args {*}$::env(TOP_GATED_CTS_ARGS) -clk_nets [lmap net $gated_nets {$net getName}]

# EARLY ROOTS
# A gate whose own tree is deeper than the limit moves to the early root on
# its side, so that its registers come with the rest: the reply registers,
# which stand in both strips, came 200 ps after the others on a strip root.
# So does every gate whose registers take the top's inputs, because those aim
# ahead of the partitions' registers (TOP_INPUT_LEAD), and on a strip root the
# ingress skids' gated trees alone came 15 ps after that aim.
proc gated_depth {net} {
  set start [get_property [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0] arrival_max_rise]
  set deepest 0.0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set deepest [expr {max($deepest, $arrival - $start)}]
      }
    }
  }
  return $deepest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net $gated_nets {
  set depth [gated_depth $net]
  set gate_pin [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  set lead [unit_lead [clock_registers_below $gate_pin] $inputs]
  if {$depth <= $::env(TOP_GATED_DEPTH_LIMIT) && $lead == 0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    set clock_pin [$gate findITerm CLK]
    set x [microns [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2}]]
    $clock_pin disconnect
    $clock_pin connect [lindex $early_roots [expr {$x < $centre_x ? 0 : 1}]]
    utl::info FLW 921 [format "Clock gate %s with a tree of %.0f ps%s moves to an early root." [$gate getName] $depth \
      [expr {$lead > 0 ? " and input registers" : ""}]]
  }
}
foreach net $early_roots {
  lappend roots [list $net 0 0 flops]
}

set used_roots {}
foreach root $roots {
  lassign $root net - - kind
  if {$kind in {flops inputs} && [llength [$net getITerms]] > 1} {
    lappend used_roots $net
  }
}
set ::env(CTS_ARGS) [concat $base_args -clk_nets [list [lmap net $used_roots {$net getName}]]]
utl::info FLW 920 "Clock trunk: [llength $::trunk_cells] cells, [llength $branch_nets] taps, [llength $used_roots] roots, [llength $sinks] sinks, [llength $gated_nets] gated nets."
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach tap $taps {
  report_arrival -scene slow -digits 1 [get_pins [lindex $tap 0]/clk]
}

# REGISTERS AT THE PARTITIONS' INSERTION
# The tree builder balances each root's registers among themselves only. A
# strip root with a hundred ungated registers gets a tree one or two buffers
# deep, and those registers came 100 to 180 ps before the partitions' (the
# counters' port registers). After the tree, each root of registers and each
# clock gate of the top gets a chain of delay buffers ahead of it, one buffer
# a round, until the mean arrival of its registers is within half a buffer of
# the partitions' registers at SS, or, for an input unit, while a buffer
# brings it nearer its targets at SS and FF together. Three buffers ahead of
# every root alike left the shallow trees early and made the deep ones late.
#
# A partition's registers stand midway between the shortest and the longest
# clock tree path of its slow view, after the arrival at its clock pin. That
# midpoint came within 2 ps of the routed lane's and table's mean insertion,
# where their own tree steps had estimated 24 and 31 ps more.
#
# An input unit's targets ask for more delay at SS, relative to FF, than its
# tree gives, and its chain takes the one of TOP_INPUT_DELAY_BUFFERS whose
# own ratio of SS to FF delay comes nearest what is missing. Each buffer's
# step is measured once, ahead of the first input unit.
proc chain_buffer {name input master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $name] getLocation] x y
  if {[string match clock_root_* $name]} {
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects $input]
  }
  insert_buffer -buffer_cell $master -load_pins $input \
    -buffer_name clock_delay_[string map {. _ [ _ ] _} $name]_ -net_name clock_delay_net_ \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc unit_miss {means steps targets} {
  set miss 0.0
  foreach scene {slow fast} {
    set miss [expr {max($miss, abs([dict get $means $scene] + [dict get $steps $scene] - [dict get $targets $scene]))}]
  }
  return $miss
}

proc balance_top_registers {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set scenes {slow fast}
  set partitions {}
  foreach scene $scenes {
    dict set partitions $scene [partition_mean_arrival $scene]
  }
  set units [clock_units]
  set inputs [input_registers]
  set outputs [output_registers]

  set means {}
  set first {}
  set targets {}
  set is_input {}
  foreach unit $units {
    lassign $unit name input registers
    foreach scene $scenes {
      dict set means $name $scene [clock_mean_arrival $registers $scene]
      dict set targets $name $scene [expr {[dict get $partitions $scene] * (1.0 - [unit_lead $registers $inputs $scene $outputs])}]
    }
    dict set first $name [dict get $means $name]
    dict set is_input $name [expr {[unit_lead $registers $inputs] != 0}]
  }

  # One buffer of each candidate ahead of the first input unit.
  set zero [dict create slow 0.0 fast 0.0]
  set candidates [concat [list $::env(TOP_DELAY_BUFFER)] $::env(TOP_INPUT_DELAY_BUFFERS)]
  set probe [lsearch -inline -index 0 $units [lindex [dict keys [dict filter $is_input value 1]] 0]]
  set master_steps {}
  foreach master $candidates {
    if {$probe eq ""} {
      dict set master_steps $master $zero
      continue
    }
    lassign $probe name input registers
    set buffer [chain_buffer $name $input $master]
    estimate_parasitics -placement
    foreach scene $scenes {
      dict set master_steps $master $scene [expr {[clock_mean_arrival $registers $scene] - [dict get $means $name $scene]}]
    }
    remove_buffers [list $buffer]
    utl::info FLW 946 [format "Delay buffer %s: %.1f ps at SS and %.1f ps at FF." $master \
      [dict get $master_steps $master slow] [dict get $master_steps $master fast]]
  }
  estimate_parasitics -placement

  set masters {}
  set steps {}
  set counts {}
  foreach unit $units {
    set name [lindex $unit 0]
    set master $::env(TOP_DELAY_BUFFER)
    if {[dict get $is_input $name]} {
      set need_slow [expr {[dict get $targets $name slow] - [dict get $means $name slow]}]
      set need_fast [expr {[dict get $targets $name fast] - [dict get $means $name fast]}]
      set best 1e9
      foreach candidate $::env(TOP_INPUT_DELAY_BUFFERS) {
        set step [dict get $master_steps $candidate]
        set ratio [expr {[dict get $step slow] / max(0.1, [dict get $step fast])}]
        set gap [expr {$need_fast > 0.1 ? abs($need_slow / $need_fast - $ratio) : -$ratio}]
        if {$gap < $best} {
          set master $candidate
          set best $gap
        }
      }
    }
    dict set masters $name $master
    dict set steps $name [dict get $master_steps $master]
    dict set counts $name 0
  }

  set added {}
  for {set round 1} {$round <= $::env(TOP_DELAY_STAGES)} {incr round} {
    set grown {}
    foreach unit $units {
      lassign $unit name input
      if {[dict get $is_input $name]} {
        if {[unit_miss [dict get $means $name] [dict get $steps $name] [dict get $targets $name]] >=
            [unit_miss [dict get $means $name] $zero [dict get $targets $name]] - 0.5} continue
      } elseif {[dict get $means $name slow] + [dict get $steps $name slow] / 2 >= [dict get $targets $name slow]} {
        continue
      }
      lappend added [get_full_name [chain_buffer $name $input [dict get $masters $name]]]
      dict incr counts $name
      lappend grown $unit
    }
    if {![llength $grown]} break
    estimate_parasitics -placement
    foreach unit $grown {
      lassign $unit name - registers
      foreach scene $scenes {
        set mean [clock_mean_arrival $registers $scene]
        dict set steps $name $scene [expr {$mean - [dict get $means $name $scene]}]
        dict set means $name $scene $mean
      }
    }
  }

  foreach unit $units {
    set name [lindex $unit 0]
    utl::info FLW 940 [format "Clock %s: %d registers from %.1f / %.1f to %.1f / %.1f ps with %d of %s, targets %.1f / %.1f ps." \
      $name [llength [lindex $unit 2]] [dict get $first $name slow] [dict get $first $name fast] \
      [dict get $means $name slow] [dict get $means $name fast] [dict get $counts $name] [dict get $masters $name] \
      [dict get $targets $name slow] [dict get $targets $name fast]]
  }
  if {[llength $added]} {
    set_dont_touch $added
    set_dont_touch [lmap name $added {get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]}]
  }
  set_dont_touch [lmap inst $::trunk_cells {$inst getName}]
  set_dont_touch $::top_trunk_nets
  detailed_placement
  estimate_parasitics -placement

  # EGRESS HOLD CELLS
  # Each egress output bit selects one of two entries, and its hold at FF is
  # padded once, behind the select, rather than on both entries' wires. A
  # wire that also carries a scan chain into another unit keeps its padding.
  set entry_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(g_egress\[\d+\]\.u_skid\.g_entry\[\d+\]\.)data\[} [string map {\\ ""} [$inst getName]] -> entry]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set leaves 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SI" && [string first $entry [string map {\\ ""} [[$load getInst] getName]]] != 0} {
          set leaves 1
        }
      }
      if {!$leaves} {
        $net setDoNotTouch 1
        incr entry_nets
      }
    }
  }
  utl::info FLW 948 "Egress entries: $entry_nets output nets kept free of hold cells."

  # The repair that follows the tree takes no RVT buffers for hold
  # (TOP_HOLD_DONT_USE in top.mk).
  if {[info exists ::env(LEVEL_HOLD_DONT_USE)] && $::env(LEVEL_HOLD_DONT_USE) ne ""} {
    set_dont_use $::env(LEVEL_HOLD_DONT_USE)
  }
}

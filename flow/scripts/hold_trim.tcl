# HOLD CELLS ON SETUP MISSES
# Hold cells are laid in the tree step on estimated wires and clocks, and the
# chains ahead of the top's units move those clocks again on routed wires.
# A hold cell then often stands on a path that misses setup at SS while its
# hold slack at FF has room: in top-93 lane 3's inputs kept 10 to 30 ps of
# hold at FF and missed setup by up to 78 ps. This step comes after the
# routed repair and its last extraction. Hold cells on setup misses are
# taken out where their paths keep HOLD_TRIM_MARGIN of hold without them.
# Then each RVT hold cell, and each other combinational RVT cell, on a setup
# miss takes its LVT twin on the same footprint where the margin holds. An
# RVT hold cell is about twice as slow at SS as at FF, and the twin trades
# about 3 ps at SS for each ps at FF.
set margin $::env(HOLD_TRIM_MARGIN)

source $::env(FLOW_SCRIPTS)/cell_swaps.tcl

# HOLD CELLS TAKEN OUT
# A cell goes where its paths keep the margin without its delay at FF and
# 2 ps more for the load that its driver takes over. The control inputs
# (egr_ready, ing_valid) kept 5 to 27 ps of hold at FF in top-97 behind hold
# cells at their registers, and missed setup by up to 31 ps.

global_route -start_incremental
set removed 0
set candidates {}
foreach pattern {HB* BUF*} {
  foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" hold*] {
    set setup [output_slack $inst slack_max]
    if {$setup ne "" && $setup < 0} {
      lappend candidates [list $setup $inst]
    }
  }
}
foreach entry [lsort -real -index 0 $candidates] {
  set inst [lindex $entry 1]
  set setup [output_slack $inst slack_max]
  set hold [output_slack $inst slack_min]
  set delay [fast_delay $inst]
  if {$setup eq "" || $setup >= 0 || $hold eq "" || $delay eq ""} continue
  if {$hold - $delay - 2.0 < $margin} continue
  remove_buffers [list $inst]
  incr removed
}
utl::info FLW 952 "Hold cells on setup misses: $removed of [llength $candidates] taken out."

# HOLD CELLS WITH ROOM
# Most hold cells are laid in the tree step, on estimated wires and before
# the chains ahead of the units are trimmed. On the routed wires of top-151,
# 8,000 of them stood on paths with enough hold to spare them, many with
# 35 to 190 ps at FF. A cell goes, widest room first, where its paths keep
# HOLD_ROOM_MARGIN without it. The repair on sign-off's parasitics that
# follows (TOP_SIGNOFF_REPAIR) puts cells back where sign-off's reading,
# up to 15 ps worse between the top's units, needs them.
lassign [trim_hold_room $::env(HOLD_ROOM_MARGIN)] freed spare shrunk
detailed_placement
global_route -end_incremental
utl::info FLW 953 "Hold cells with room: $freed of $spare taken out, $shrunk steps to smaller ones."

# LVT TWINS
foreach {kind pattern} {hold HB*_ASAP7_75t_R other *_ASAP7_75t_R} {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [swap_round $pattern 0 $margin] found swapped kept
    utl::info FLW 950 "RVT $kind cells on setup misses, round $round: $swapped of $found take the LVT twin, $kept keep RVT for their hold."
    if {!$swapped} break
  }
}

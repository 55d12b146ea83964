Target checks and flat timing
=============================

Two new checks cover what sign-off does not measure. ``make targets`` holds
each level's layout to the area, cell and drop targets, and ``make
flat-timing`` times the top with the partitions' routed netlists and extracted
parasitics linked in. Both ran on the routed partitions of lane-9 and table-9
and on the top's placement, which ``make targets-top`` rebuilt from the
current tree (54,797 cells, placed WNS -82.4 ps as in ci-1). Neither passes
yet.

Target checks
-------------

``scripts/check_targets.tcl`` reads a level's DEF and prints one line per
target. Utilization, channels and the keep-out are the floorplan check's own
rules (``scripts/check_floorplan.tcl``), run on the same DEF, and their lines
are taken from its log rather than computed twice. The partitions are checked
on ``final.def``, the top on its last stage, which is ``place.def`` until the
top is routed.

==============  ==========================================================
target          rule
==============  ==========================================================
utilization     standard-cell and macro area over core area, taps, fillers
                and decaps aside, within 2 points of the target on a routed
                layout (lane 54 to 58%, table 60 to 64%)
channels        every gap between neighbouring partitions at most 12 um (top)
keep-out        no top cell, pin or M1 to M7 shape in the 60 x 60 um
                northeast corner, and a routing blockage on M1 to M7 (top)
SLVT            at most 32% of the level's standard cells
hold buffers    under 7% of the level's standard-cell area
static drop     worst drop of VDD and VSS at most 1.0% of the supply in a
                partition and 2.0% in the top
==============  ==========================================================

The 2-point bound is the floorplan check's bound for a routed layout. Two
points are 727 um\ :sup:`2` of the lane's core and 783 um\ :sup:`2` of the
table's, about 6% of the lane's standard-cell area, which is wider than the
spread of the routed runs so far (lane 55.1 to 55.9%, table 60.9 to 61.7%).

A hold buffer is counted in two ways, and the target is judged on the union:
every buffer that hold repair inserted (named ``holdN``, whatever it was
later resized to) and every instance of a hold buffer master (HB1 to HB4).
The union is the pessimistic figure. The flow leaves the HB cells free for
hold repair, but placement buffering also takes HB1 for port buffers and
rebuffers: the placed top has 3,439 HB1 cells and no hold repair yet. The
named cells alone are printed beside the union.

The partitions' drop comes from the flow's estimate of the routed layout
(``build/LEVEL/final_ir.log`` and the voltage files beside it). The top has
no estimate in the flow, so ``scripts/top_drop.tcl`` makes one: the top's
cells at TT with the partitions' activity, each partition drawing the total
power of its own estimate (lane 91.3 mW, table 99.4 mW), and the chip's grid
taken as the analysis' default bump array (140 um pitch, one bump in three on
each net) until the integration notes give the feed pitch.

Results::

    PASS  utilization    55.1% (cells 11612, macros 8427, core 36361 um2, taps 178 um2 aside), bound 54 to 58% for a routed layout, target 56%
    PASS  slvt           0.0% (32 of 70451 cells), at most 32%
    PASS  hold_buffers   6.63% of cell area (11936 cells, 769.4 of 11611.6 um2; hold repair's own cells 6.13%), under 7%
    PASS  ir_drop        VDD 0.68%, VSS 0.69% of 0.70 V, at most 1.0% at this level
    PASS  utilization    60.9% (cells 1358, macros 22472, core 39130 um2, taps 297 um2 aside), bound 60 to 64% for a routed layout, target 62%
    PASS  slvt           0.4% (38 of 9723 cells), at most 32%
    PASS  hold_buffers   4.85% of cell area (1109 cells, 65.9 of 1357.9 um2; hold repair's own cells 3.15%), under 7%
    PASS  ir_drop        VDD 0.81%, VSS 0.65% of 0.70 V, at most 1.0% at this level
    PASS  channels       channels 7.99 7.99 7.99 10.58 um, at most 12
    PASS  keepout        60 x 60 um: 0 cells or pins, 0 M1 to M7 shapes inside; routing blockage missing on: none
    PASS  slvt           0.1% (62 of 54797 cells), at most 32%
    PASS  hold_buffers   2.41% of cell area (3439 cells, 200.6 of 8306.1 um2; hold repair's own cells 0.00%), under 7%
    FAIL  ir_drop        VDD 7.08%, VSS 5.92% of 0.70 V, at most 2.0% at this level

The lane keeps 0.37 points of hold buffer area in hand, so a routed repair
with a hold margin again (lane-8 reached 7.1%) would fail the target.

The top's drop is set by the table. Its worst node is the table's own
current node, at the table's centre (480.3, 176.9 um), and with the table
drawing nothing the top's cells alone drop 0.63% (VDD) and 0.58% (VSS). The
lanes, which draw almost as much, move the figure by less than 0.01 points,
and neither the bump pitch nor straps in place of bumps change it. The
analysis evidently joins a partition's whole current at one node, where the
table really draws it through its M6 straps over its full area, so the 7.08%
says more about that model than about the grid. The top's drop stays open
until the partitions' currents are spread over their supply pins.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the partitions'
``final.v``, reads the top's SPEF and each partition's ``final.spef`` into
every copy (``read_spef -path u_lane0`` and so on), reads the top's SDC in
one mode and propagates the clocks. One corner is loaded per session, since a
session with several corners mixes their clock latencies. ``make
flat-timing`` runs four sessions: setup and hold at SS and hold at FF, each
in ``func`` and ``shift``. Each session takes about 35 s and 1.9 GB.

Besides the whole design, five groups of paths are reported by the levels of
their registers, the top's ports counting as the top: lane to top, lane to
table, table to lane, top to lane and top to table. The worst ten paths of
each group are written to ``build/flat/CHECK_GROUP_MODE_CORNER.rpt``. A
partition net that has loads but no parasitics fails the session, and a file
that can't be read ends it with exit code 2.

Until the top is routed it brings its placed netlist, with wires estimated
from placement (``scripts/flat_netlist.tcl``). The placed top has no clock
tree: its clock is one net of 2,822 loads, which gave tens of nanoseconds
of latency in a first try. The session then takes the trunk as ideal. Every partition clock
pin gets the clock at once with 40 ps of slew, each partition's own tree is
timed from there, and the top's registers get the partitions' mean register
arrival (266.7 ps at SS, 161.7 ps at FF), as the plan balances them. The
trunk's OCV and the spread of the tap arrivals (up to 15 ps) are therefore
not in these figures. The report shows the model as a large port delay
followed by a negative one at the first cell.

=========================  ===========  ===========  ===========  ===========
group                      setup SS     hold SS      hold FF      hold FF
                           func (ps)    func (ps)    func (ps)    shift (ps)
=========================  ===========  ===========  ===========  ===========
whole design               -189.3       -17.6        -20.1        -20.1
lane to top                +2.2         +63.5        +22.5        +22.5
lane to table              +23.1        +205.5       +117.1       +117.1
table to lane              +83.8        +88.9        +32.1        +32.1
top to lane                -107.1       +133.1       +59.3        +59.3
top to table               -189.3       +344.2       +176.3       +176.3
=========================  ===========  ===========  ===========  ===========

Shift setup at SS passes with +1022 ps, and shift hold reads the same as
function hold at both corners.

* Every whole-design hold miss (1,751 ends at SS, 3,034 at FF) ends in the
  top, on its north port skids, which the placed top has not repaired for
  hold. Their input delays count from a lane register chosen as the mean
  arrival, 33 ps earlier than the top registers' ideal arrival at SS.
* The setup misses into the partitions are the top's wires. The reset copy
  for the table crosses 440 ps of rebuffers and wire in the top, then the
  table's input buffer and four hold cells (230 ps), and the table's
  registers sit 67 ps ahead of the lanes' (mean 201.6 against 268.1 ps)::

      Startpoint: u_reset.table_reset_n$_DFF_P_
      Endpoint: u_table/reset_n$_DFF_P_
                      40.0 -746.5  280.0 ^ u_reset.table_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1   12.6   83.2   55.2  500.6 ^ rebuffer6385/Y (BUFx2_ASAP7_75t_L)
         1    6.3   49.5   47.3  785.9 v _045859_/Y (INVx2_ASAP7_75t_L)
         1    0.8   29.7   82.1  918.4 v u_table/hold5266/Y (HB3xp67_ASAP7_75t_R)
                    15.8    0.0 1067.7 v u_table/reset_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    34.6    1.6  917.3 ^ u_table/reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -189.3   slack (VIOLATED)

  ``cfg_hold[1]`` into lane 1's lookup misses by 107.1 ps the same way.
* Cross-partition hold passes, but lane to top at FF keeps only 22.5 ps. The
  lane's egress register sits on a gated branch 14 ps ahead of the lanes'
  mean, and the top's skid register gets the ideal arrival with the late
  derate::

      Startpoint: u_lane1/u_egress.out_data[282]$_DFF_P_
      Endpoint: g_egress[1].u_skid.spare_data[282]$_DFF_P_
                    18.9    1.4  148.9 ^ u_lane1/u_egress.out_data[282]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    4.4   15.3   17.2  204.9 v u_lane1/output1058/Y (BUFx2_ASAP7_75t_R)
                    15.8    1.3  206.2 v g_egress[1].u_skid.spare_data[282]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    40.0    0.0  169.8 ^ g_egress[1].u_skid.spare_data[282]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  22.5   slack (MET)

  The partitions' constraints allow 17 ps of trunk OCV and 15 ps of tap
  spread, 32 ps in all, which this margin doesn't cover. Table to lane at FF
  (+32.1 ps, replica 3's response into lane 3 across their channel) is as
  close.

Trial on a clock tree of the top
--------------------------------

The top's clock tree stage from a run in progress (its summary: hold WNS
-77.9 ps, 14,588 hold cells), not built by this tree's make, was timed the
same way with wires estimated from its placement (``FLAT_TOP_STAGE=cts``).
With a tree the session times the clock as it is:

=========================  ===========  ===========
figure                     SS func      FF func
=========================  ===========  ===========
mean arrival lanes, table  655.6, 606.3 453.2, 412.8
mean arrival top           691.0        478.2
hold lane to top           +7.2         -24.4 (830 ends)
hold table to lane         +28.9        -14.6 (2 ends)
setup lane to top          -1.2         --
=========================  ===========  ===========

The lanes' mean arrival is over the 650 ps insertion limit at SS, and the
table's registers are 40 to 50 ps ahead of the lanes' at both corners. These
figures are indicative only, since that database was taken before its own
repair had finished.

Faulty inputs
-------------

``make targets-faults`` (``tests/cases/targets_faults.sh``) writes faulty
layouts from the lane's routed DEF and the top's placed DEF, and each fails
its target::

    PASS slvt: exit 1, FAIL  slvt           40.0% (28202 of 70451 cells), at most 32%
    PASS hold: exit 1, FAIL  hold_buffers   8.00% of cell area (13636 cells, 942.9 of 11785.1 um2; hold repair's own cells 6.04%), under 7%
    PASS sram: exit 1, FAIL  utilization    51.2% (cells 11612, macros 7022, core 36361 um2, taps 178 um2 aside), bound 54 to 58% for a routed layout, target 56%
    PASS drop: exit 1, FAIL  ir_drop        VDD 2.86%, VSS 0.69% of 0.70 V, at most 1.0% at this level
    PASS no_drop: exit 1, FAIL  ir_drop        no VDD supply voltage in build/targets_faults/missing_ir.log
    PASS no_layout: exit 2, check_targets: cannot read build/targets_faults/missing.def
    PASS keepout: exit 1, FAIL  keepout        60 x 60 um: 1 cells or pins, 0 M1 to M7 shapes inside; routing blockage missing on: none, such as _040812_
    7 passed, 0 failed

``make flat-timing-faults`` (``tests/cases/flat_faults.sh``) cuts the top's
SPEF in half, and loads the lanes' clock nets with twenty times their
capacitance (``tests/cases/spef_scale.py``), which clocks the lanes' registers
about 470 ps late at FF::

    PASS truncated: exit 2, flat_timing: cannot read build/flat/faults/truncated.spef: STA-1670
    PASS late_clock: exit 2, FAIL  hold/table_to_lane/func_FF   -569.8 ps, 408 ends miss (top 0, lanes 408, table 0), build/flat/faults/late_clock/hold_table_to_lane_func_FF.rpt
    2 passed, 0 failed

The fault harness was seen to fail once itself, when the session's report
folder was missing, and reported both cases as failed.

Not checked
-----------

* The top's routed layout: channels and keep-out stand on its placement, and
  the keep-out rule on M1 to M7 wires finds no wires yet.
* The top's drop, whose figure rests on how the analysis joins a partition's
  current.
* Flat timing with the top's trunk: the ideal trunk leaves out its OCV and
  the tap spread, and the top's wires are placement estimates. Removal,
  recovery and pulse width are not reported.
* The partitions' drop is the flow's estimate at a fixed activity, not the
  workload's.

Flat timing of the routed top
-----------------------------

``make flat-timing`` on the routed top of run top-22, with the routed
partitions of lane-10 and table-10 and their extracted parasitics in every
copy (the partitions' RTL is the frozen one, their layouts precede the
closure runs part-1 to part-4). The clock now runs through the top's H-tree.

==================  ==========  ==========  ==========
group               setup SS    hold SS     hold FF
==================  ==========  ==========  ==========
whole design        -242.5      -18.9       -14.9
lane to top         -67.6       +109.4      +33.8
lane to table       +28.6       +266.1      +114.3
table to lane       -128.7      +34.1       +13.4
top to lane         -163.5      +22.3       +5.5
top to table        -133.9      +225.8      +95.9
==================  ==========  ==========  ==========

Worst paths (``build/flat/*.rpt``)::

    setup func SS   addr_stage[8] -> table_wr_index[8]                          -242.5
    setup top>lane  lane_wr_data[119] -> u_lane3/u_templates.write_data[119]    -163.5
    setup tbl>lane  u_table/g_replica[0].u_replica.rsp_action[96]
                      -> u_lane0/u_lookup.response_action[96]                   -128.7
    hold func FF    g_egress[1].u_skid.out_data[428] -> egr_data[940]           -14.9
    hold top>lane   g_ingress[2].g_data.u_skid.out_data[355]
                      -> u_lane2/u_ingress.out_data[355]                          +5.5
    hold tbl>lane   u_table/g_replica[3].u_replica.rsp_action[2]
                      -> u_lane3/u_lookup.response_action[2]                     +13.4

Every cross-partition hold group passes at both corners, with 5.5 ps left on
the top's ingress skids into the lanes at FF. Setup misses come from the
top's own registers, whose roots stand 413 ps below the taps with 195 ps of
skew among them (``make clock-report``), and from the write and response
buses, whose registers at the two ends of a 400 um wire see that skew. The
table's own tree is also 140 ps shallower than the lanes' (mean 197.9 against
338.8 ps at SS), which the taps do not make up. Shift mode reads the
same hold figures and passes setup (+973.8 ps).

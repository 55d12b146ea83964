Top from placement to GDS
=========================

Runs top-12 to top-19 take ``capstan_encap`` from placement through scan
stitching, the clock trunk and tree, global and detailed routing, the routed
repair and the final extraction to a GDS with both partitions merged in
(``make top``). The partitions come in as the views of their routed layouts
(lane-9 and table-9, ``TOP_VIEW_SOURCE = final``). The top RTL is that of
top-11, so the counter and byte-count paths still miss, as they did at
placement.

Scan chains
-----------

The top's own flops form the first 60 chains of the scan ports
(``TOP_SCAN_CHAINS``), and the later ports pass straight to the partitions'
chains. ``flow/scripts/scan_stitch.tcl`` and ``scan_report.tcl`` keep only
those first ports at a level that holds partitions, and stop if one of them
reaches a partition pin. At the partitions nothing changes: ``make lane
table`` was run again after the change, and the placed and final DEF, the
chain reports, the views and the summaries came out byte for byte the same.

The 13,992 flops of the top-11 RTL are stitched by location after global
placement into 60 chains of 233 or 234. The scan inputs stand at the north
end of the west edge and the scan outputs at its south end, so each chain
runs from its port east along the north strip, down through its strip of the
die and back west along the south strip. A chain crosses the lane row once,
on M7.

Clock trunk
-----------

The hook ``flow/scripts/top_clock_tree.tcl`` (``PRE_CTS_TCL``) finds the
partitions and their clock pins, moves every load of the clock port to the
trunk's ends and lays the trunk:

* a BUFx24 at the clock pin, at mid-height of the west edge;
* inverters (INVx13, LVT) at most 150 um apart, up the west column, east
  along the north strip to the centre of the lanes' drops, and from there in
  an H to the lanes' drops and in one branch to the table's;
* drops on M7 in the west column (lane 0) and in the channels, each ending at
  the height of its partition's clock pin;
* a tap cell beside each partition pin, which drives that pin alone;
* beside each lane's tap a root buffer for the top's registers, and two early
  roots at the H's west and east points.

The trunk nets get a non-default rule of double width and double spacing on
M6 and M7 and are held to those layers. Trunk cells are placed where the
drawing puts them, legalized once, then fixed and kept from repair.

Inverters replace the first trial's BUFx16f repeaters, which gave 354 to 372
ps at the lane taps on estimated wires against the limit of 320. The count of
inverters on a path must be even. A lane's branch has six, and its tap cell
is a BUFx24. The table's branch has seven, and its tap cell is one more
inverter, which matches the lanes' buffer in delay. The table's branch is
about as long as a lane's from the centre (515 um against 364 um), and with
INVx13 throughout its tap came within 13 ps of the lanes' on estimated wires.

Trees below the trunk
---------------------

The top's 13,992 flops sit behind 23 clock gates (all but about 2,300). The
tree builder works in two calls:

1. The hook builds the 23 gated trees (``-no_timing``).
2. The flow's tree step builds the root nets' trees with ``-clk_nets``,
   counting the time behind each gate.

Each register and gate goes to the root of the lane nearest in x. A gate
whose own tree is deeper than 180 ps at SS goes to the early root on its
side instead. Seven gates moved, among them the write-bus gates
(``u_lane_wr_gate``, 302 ps, ``u_table_wr_gate``, 246 ps) whose registers
span the die.

What each change did at the tree step (slacks at SS and FF on estimated
wires, with the flow's repair after the tree):

=======  ===========================================  ========  =======  ==========
run      tree                                         WNS ps    hold ps  hold cells
=======  ===========================================  ========  =======  ==========
top-13   one call over tap and gated nets, partition  -171.5    -265.5   14,633
         pins on the tap nets
top-14   gated trees first                            -178.4    -77.9    14,588
top-15   tap cells apart from the builder's nets      -206.3    -115.0   14,611
top-16   gated trees without timing, table on INVx13  -240.9    -111.3   14,600
top-17   early roots for the seven deepest gates      -173.5    -68.3    14,682
=======  ===========================================  ========  =======  ==========

* top-13: built in one call, the gated trees came on top of gates that were
  already balanced, and the top's registers reached 946 ps at SS.
* top-14: the builder took each partition pin as a sink with the insertion
  of its timing view (``max_clock_tree_path``, 283 to 333 ps for a lane at
  SS) and moved it down its tree to balance the gated registers: lane 3's pin
  came 80 ps after lane 0's.
* top-15 and top-16: with the tap cells apart, the tap arrivals were within
  13 ps on estimated wires, but the root trees were 290 to 420 ps deep,
  because each was balanced to its deepest gated branch. The top's registers
  then came up to 160 ps after the lanes' and the table's. Global routing of
  top-16 added 23,000 hold cells and left -537 ps of setup, on the table's
  write bus, whose registers were clocked at 853 ps against the table's 300
  ps pin arrival. It was not routed further.
* top-17: with the seven deepest gates on early roots, the root trees were
  247 to 331 ps deep, and the top's registers came between 522 and 672 ps on
  estimated wires, against about 600 for the lanes' registers and 545 for
  the table's.

A single root for all of the top's registers at the clock pin was tried
outside the flow: the builder made that tree 700 to 750 ps deep.

Global routing
--------------

Global routing of top-17 ends with every gcell edge within its tracks and
3,303 edges over the adjusted capacity, most of them in the north-west
corner, where the scan inputs, the lane 0 ingress pins and the decoder meet.
The flow's repair after global routing then buffered 4,989 long wires with
29,619 cells, strings of BUFx2 along the write and table buses, and added
hold cells behind them: the cells went from 70,869 to 116,307, 36,601 of
them hold cells (19% of the cell area), and setup fell to -146 ps in top-17
and to -548 ps in top-18. Most hold chains end at flop D pins (8,167) and
scan inputs (2,339), behind the ingress pins and ``egr_ready``, whose
registers are clocked later than the ports' mean arrival.

From top-19 on that repair is left out (``SKIP_INCREMENTAL_REPAIR``) and the
routed repair does it on extracted wires. Global routing alone then reads
-266.8 ps and hold -160.0 ps on its estimated wires, which the routed repair
takes back.

Trunk wires
-----------

top-17 gave the trunk double width (0.064 um). The width table of M6 and M7
allows 0.032 um and then 0.16 um and more, so the router drew 2,237 um of the
trunk at the least width without the rule's spacing::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and
    are written as taper, ...

Its routed wire segments took 27 to 35 ps each, against 15 to 19 estimated,
and the lane taps came 384 to 429 ps after the pin. From top-18 on the rule
is 0.16 um wide with double spacing, and 120 um of it, at the pins, is left
as taper.

Detailed routing and routed repair
----------------------------------

top-19 routes on M2 to M7 (M1 for pin access) with no router violation after
338 s on four threads. ASAP7 has no antenna rules, and the global router's
antenna check finds none. The routed repair (``flow/scripts/eco.tcl``) then
ran three rounds on extracted wires in 577 s. Its summary::

    [INFO RCX-0911] Round 2 kept: setup slack -170.199, total -30505.823,
      hold slack -25.011, pins at or over limits 11635.
    [INFO RCX-0911] Round 3 kept: setup slack -237.968, total -56761.011,
      hold slack -17.314, pins at or over limits 312.

The third round was kept for the limits, at 68 ps of setup. Its routes left
18 violations within the round, which the final route of the stage cleared.

Clock report
------------

``make clock-report`` times the clock flat at SS: the top's final netlist and
SPEF with both partitions' routed netlists and SPEF in place of their views,
in 18 s. A partition's registers count below its tap, the top's below the
root of the tree that they hang on. On top-19:

==============================  ========  =======  ======
figure (SS, late derate)        top-17    top-19   limit
==============================  ========  =======  ======
tap arrivals                    384-429   332-367
tap spread                      45.0      34.7     15
insertion, pin to tap           429.3     367.1    320
insertion, tap or root to reg.  352.4     365.1    300
insertion, pin to register      743.6     670.0    650
skew overall                    206.2     158.4    120
skew in each lane               34.3      34.3     60
skew in the table               40.9      40.9     60
skew in the top's registers     206.2     158.4    60
==============================  ========  =======  ======

On top-19 the lanes' registers arrive at 597 to 666 ps, the table's at 548
to 588 and the top's at 512 to 670. Every limit but the partitions' own skew
is missed. The trunk's fastest and slowest taps are lane 1 (332 ps) and
lane 2 (367 ps), both on the H, so the spread comes from the routed
branches, not from the table's branch (361 ps).

``make clock-report-fault`` writes two faulty copies of the final netlist
(``tests/cases/clock_report_faults.sh``) and each must fail the report. Both
do: lane 2's clock pin on an undriven net ("no clock arrival behind
u_lane2/clk") and on a leaf net of the top's tree ("tap spread 245.4 ps").
The second case misses a limit that the real layout misses too, so it shows
only that the spread is read from the pins.

Final layout
------------

==========================  ===========  ===========
figure                      top-17       top-19
==========================  ===========  ===========
cells (no fill, no taps)    118,029      77,768
hold cells, cell area       19.5%        10.8%
utilization (with macros)   84.6%        83.2%
setup WNS / TNS, SS (flow)  -200.0 ps    -238.4 ps
hold WNS, flow              -86.9 ps     -32.4 ps
router violations           0            0
top's own drop, TT          0.90% / 0.81%  0.89% / 0.81%
==========================  ===========  ===========

The drop is the top's own cells alone, VDD and VSS, fed at every M9 pin, with
M8 and M9 at the extraction rules' resistance (the platform gives them none,
and the analysis then stops with PSM-0021). It is within the top's 2.0%
share, but feeding every pin is kinder than the chip's bumps, and the
partitions' current through the top's grid is not in it.

The GDS takes in both partitions' GDS (their views), with the SRAM cells left
empty (``GDS_ALLOW_EMPTY``). ``scan_report.tcl`` traces the 60 chains and
13,992 flops on the final database into ``build/capstan_encap/scan_chains.json``.

Sign-off
--------

``signoff run signoff/capstan_encap.toml --only slack,electrical,clocks``
(``[files]`` on the final DEF and GDS), on top-19::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 8 pins over; worst u_lane0/egr_data[162] 0.3285 ns (at most 0.32)
    FAIL  slack        28 of 36 items passed
          fail setup/func/SS: -0.21076 ns, lane_wr_data[56]$_DFF_P_/QN to u_lane3/cfg_wr_data[56];
               422 of 31547 endpoints miss, by 19.82 ns in all
          fail hold/func/SS: -0.014718 ns; 21 endpoints
          fail hold/func/TT: -0.029103 ns; 167 endpoints
          fail hold/func/FF: -0.036461 ns, g_ingress[1].g_data.u_skid.out_data[301]$_DFF_P_/QN
               to table_wr_word[117]$_DFF_P_/SI; 277 endpoints
          fail min_period/func/SS: -0.011286 ns, u_table/clk

On top-17 the same run read setup -166.8 ps (842 ends), hold -31.8 ps at SS
and -44.0 ps at FF, and the same slew and table period misses. The clocks
group, whose audits run on one thread each, had not finished after 35
minutes on top-17 or after 44 minutes on top-19, and both runs were stopped.

* The slew miss is the lane's own output ``egr_data[162]`` driving a long
  top wire to its skid, which the routed repair left at 328 ps.
* ``min_period`` on ``u_table/clk`` is the table view's own minimum period
  (751.3 ps at SS, against the lane view's 735.3 ps), which the 740 ps clock
  does not give. It comes from the table's layout, not the top's.

Stage times
-----------

Four threads, top-19 (s): tree 53, global route 49, detailed route 338,
routed repair 577, final 21, GDS 67. The tree step of top-17 took 53 s and
its global route with the repair 125 s.

Runs
----

=======  ===========  ========  ==========  =======  ========  =====  ===========
run      stage        WNS ps    TNS ps      hold ps  overflow  DRC    cell area
=======  ===========  ========  ==========  =======  ========  =====  ===========
top-12   placement    -86.5     -3,440      +3.7     --        --     8,353 um2
top-17   global rte   -146.0    -24,147     -94.4    0         --     13,443 um2
top-17   final        -200.0    -69,271     -86.9    0         0      13,560 um2
top-18   global rte   -548.3    -164,619    -93.8    0         --     13,567 um2
top-19   final        -238.4    -165,909    -32.4    0         0      10,222 um2
=======  ===========  ========  ==========  =======  ========  =====  ===========

Overflow is in gcell edges short of tracks. DRC is the router's own count.

Not checked
-----------

* ``make scan-shift-top`` fails before simulating: the bench writer wants a
  traced chain for every one of the 438 scan ports, and the top's report
  holds only its own 60, since the other 378 pass to the partitions, whose
  flops are empty boxes at the top::

      scan_bench: 438 scan inputs, chains missing or doubled at [60, 61, 62, ...]

* The kit's DRC and LVS, antenna and grid checks, and a whole sign-off.
* Flat setup and hold across the levels; only the clock is timed flat.
* The scan chains' order against the tree: a chain crosses many gated
  branches, and many hold cells sit on the shift paths.

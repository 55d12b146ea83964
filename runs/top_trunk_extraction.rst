The trunk in sign-off's extraction, and trials on top-101
=========================================================

This record compares the top's clock arrivals in sign-off's extraction with
those in the flow's, on one database, and gives three trials on the layouts
of top-101 (commit 18059a3) that were not kept. Each figure names the
database and the parasitics it was timed with.

Sign-off's hold misses at FF
----------------------------

Run signoff-2 (top-99, equal to top-98) missed hold at FF on 6,793 ends. Its
``timing/func/FF/sta.tsv`` sorts them by the kind of path:

=================================================================  =======
ends that miss hold at FF (func)                                   count
=================================================================  =======
from ``ing_data`` into the ingress skids                           4,098
from ``ing_keep``                                                  768
from ``ing_meta``                                                  512
from ``egr_ready``, ``ing_valid``, ``ing_last`` and ``rst_n``      69
register to register, D pins                                       1,071
register to register, scan inputs (SI)                             275
=================================================================  =======

The input ends miss by 11.5 to 34.8 ps (median 22.1 ps). The worst path of
the run, -60.6 ps, runs from the decoder's registers under its early root
(``clock_root_west``) into a scan input of lane 1's ingress skid.

One database, two extractions
-----------------------------

Sign-off's database of signoff-2 (``layout/final.odb``) was timed in
OpenROAD with the sign-off's cell views, the partitions' views and the
committed constraints, once with sign-off's parasitics
(``parasitics/SS.spef`` and ``FF.spef``) and once with the flow's
(``final.spef`` of the same run), derates off, one corner a session.
Mean clock arrival of each group (ps):

==============================  ======  ========  ======  ========
group                           SS      SS        FF      FF
                                flow    sign-off  flow    sign-off
==============================  ======  ========  ======  ========
lanes' taps (mean of four)      323.9   370.3     207.3   283.1
table's tap                     320.5   385.1     210.2   307.7
``clock_root_west`` (decoder)   270.9   281.2     166.5   201.3
decoder's registers             612.9   636.7     373.7   424.4
ingress skids (lane 0 config)   608.3   670.8     373.4   472.8
egress skids (lane 0)           606.7   664.9     374.2   470.2
counters                        608.7   670.5     388.5   486.8
reply merge                     606.5   665.5     378.3   475.1
==============================  ======  ========  ======  ========

In sign-off's extraction every register behind the trunk's branches and
risers comes 56 to 69 ps later at SS and 95 to 104 ps later at FF, the
partitions' taps 46 to 65 ps (SS) and 76 to 98 ps (FF) later, and the
decoder's early root, which leaves the trunk before its long wires, only
24 ps (SS) and 51 ps (FF) later. The shift is the trunk's long wires: on
``clock_trunk_west_out`` sign-off's extraction has single resistors of 580,
940 and 1,046 ohm (3,864 ohm in all) where the flow's has 30 segments of
17 to 48 ohm (1,141 ohm). The kit's extraction rules give each layer one
width (M7: 0.032 um), and sign-off prices the trunk's 0.16 um wires at it.

What it does to the paths:

* A port's budget counts from the reference register and a port path gets
  no reconvergence credit, so the 5% derates act on the whole clock paths,
  which are 100 ps longer at FF: about 10 ps more hold to find on every
  input. The reference (``at_mean_arrival``) is an ingress register in both
  runs, but the ingress registers of the other lanes now stand up to 20 ps
  after it. Path ``ing_data[96]`` to ``g_ingress[0].g_config`` spare data:
  +1.9 ps at FF on the flow's parasitics, -34.8 ps on sign-off's.
* The decoder's registers stand about 47 ps early against the rest at FF,
  and their scan and data paths into the skids lose that as hold: the
  path of -60.6 ps passes with +6.6 ps on the flow's parasitics.

Trial top-102: a trunk of the least width
-----------------------------------------

Top-102 is top-101 with ``TOP_TRUNK_WIDTH`` at 0.032 um, from the tree step
on, so that both extractions see the same wire. The flow's figures and the
clock report:

=====================  ========  ========  =======
figure                 top-101   top-102   limit
=====================  ========  ========  =======
taps (ps)              309.2 to  329.6 to  --
                       321.4     363.8
tap spread             12.2      34.3      15
insertion              648.7     692.1     650
setup WNS (flow)       -20.0     -52.0     --
hold WNS (flow)        +0.8      -59.4     --
hold cells             13.27%    14.13%    7%
=====================  ========  ========  =======

A trunk built of least-width wire on the same repeaters misses insertion by
42 ps and the tap spread by 19 ps; in sign-off's extraction the 0.16 um
trunk of top-101 reads much as this one does (taps 370 to 385 ps at SS).
The trial was not kept. Meeting 650 ps with least-width wire would take a
new trunk (shorter repeater steps, and parity of inverters along each arm),
which was not tried.

Trial: LVT twins chosen by flat timing
--------------------------------------

Flat timing of top-101 misses setup at SS by 29.4 ps on 64 top ends: the
egress skids' select registers to ``egr_data`` (through the select fan-out,
an OAI22, an RVT hold cell of about 39 ps and an RVT BUFx2 port buffer of
about 58 ps) and ``egr_ready`` into the skids' control registers. The top's
flow does not see the ``egr_data`` ends: with the partitions as views its
reference register is another, and its worst ends are the ``egr_ready``
ones (-20.0 ps).

In a flat session (the flow's extraction, lanes and table as netlists) each
top RVT cell on a failing path took its LVT twin, which keeps the footprint
and the wires:

* 197 swaps (84 of them hold cells): setup at SS -29.4 -> -7.8 ps, every
  ``egr_data`` end passing; hold at FF +2.1 -> -8.0 ps (ingress inputs).
* Swaps on any path with under 5 ps of hold at FF taken back (121): 76
  swaps, setup at SS -23.1 ps on the ``egr_ready`` control ends alone, hold
  at FF +2.1 ps (func and shift).

No stage of the flow applies these swaps yet: the flow's own repair judges
the ports against its own reference, and a flat pass on the routed database
is the open step.

Trial top-103: the egress control RTL on main
---------------------------------------------

The egress skid's control of branch ``trial-egress-ready`` (``egr_ready``
only selects between next states at the last gate) on the layouts of main
(commit ab4aa97). The top's bench passes with it (``signoff run ... --only
bench``: 15 of 15). In the flow the egress control ends leave the worst
list, but setup misses by 134.4 ps on counter 3 of lane 0 (the egress byte
count, whose bits the placer spreads from the north strip towards the
egress skids, y 296 to 434 um) and by up to 127.1 ps from the decoder's
opcode register into ``reply_data`` (ten ends miss); the clock report's tap
spread reads 17.9 ps. In top-101 the same counter's bits already spread
from y 26.5 to 412.3 um and met timing by chance of placement. The RTL
change waits for a placement of the counters that keeps each counter's
bits together (the event register for the egress byte count is the only
stage between the egress skid and the adder).

Trunk on M8 and M9, trials top-105 to top-112
---------------------------------------------

The starting point was trial E1: a trunk of 0.032 um wire on M6 and M7 with
SLVT repeaters (``INVx13_ASAP7_75t_SL``, tap buffers ``BUFx24_ASAP7_75t_SL``)
and the table's branch at 150 um steps. The two extractions then agreed
(flow setup -41.4 ps, sign-off -39.6 ps), but the clock report failed five
limits. The table's tap came 35 to 49 ps after the lanes', and the east arm
11.6 ps after the west one, because the table's first repeater hung on the
centre's net 28 um beyond the east point.

Cause
~~~~~

* A lane's path from the centre is about 360 um in three stages, the
  table's about 513 um in four stages and an inverter at its pin. On M7 a
  stage of 128 um takes about 40 ps at SS, so the table's tap cannot come
  with the lanes' on the same wire.
* The kit's rules give M8 and M9 one width, 0.04 um, the least width.
  Routed there at double spacing the trunk extracts to about 9 ohm and
  0.08 fF per um (``clock_trunk_west_out``: 262 um, 20.2 fF, 2.7 kohm with
  its via stacks), against 12.5 ohm and 0.15 fF on M7, and both
  extractions read the same wire.
* Per-net layers above M7 need laypnr's ``set_routing_layers -clock``, and
  that range also sets how the estimates price every clock net that reaches
  no register. The platform gives M8 and M9 neither resistance nor
  capacitance, so in top-105 and top-106 the tree step estimated the taps
  45 to 105 ps early. The decoder's gated tree then looked shallow and stayed
  on its ordinary root, and the top's registers spread over 110.1 ps.
* Input hold at the ports has no reconvergence credit, so each stage of the
  trunk adds the gap between its early and late delay, 22 to 28% of the
  stage in both timers (derates, slews and the wires' coupling). A trunk
  that is quicker in time leaves less of it: top-109 to top-112, with taps
  35 to 55 ps earlier than top-107, read 23 to 27 ps better hold in the
  flow.

Fix
~~~

* Every trunk net runs on M8 and M9 at 0.04 um with double spacing
  (``TOP_TRUNK_LAYERS``, ``TOP_TRUNK_WIDTH``).
* The table's branch leaves the climb at the centre through an inverter of
  its own, so its first stage runs beside the centre inverter instead of
  after it, and three repeaters keep the clock's sense (``TOP_TABLE_STEP``
  190). Its last leg into the pin is 140 um (``TOP_TABLE_TAIL``), because the
  table's registers stood 326.1 ps below a pin fed over a leg of 171 um.
* The top's estimates read ``flow/scripts/top_layer_rc.tcl``, which gives
  M8 and M9 the rules' resistance and the extracted capacitance.
* The early roots stay at the H's west and east points. Moved onto the
  climb beside the centre (top-108), they loaded it, and lane 0's tap came
  20 ps later.

Trials
~~~~~~

All trials start from the placement of E1 and rerun the tree step onwards.
Taps, insertion and skew are the clock report at SS on the flow's
extraction. Flow figures are the final report, sign-off figures
``signoff run ... --only slack`` (worst setup and worst hold over the
corners, with the ends that miss hold at FF where they were counted). Hold cells are the share of cell area in
the final report.

=======  ===========================================================
trial    trunk
=======  ===========================================================
E1       M6/M7 at 0.032 um, table branch on the centre's net, 4 steps
         and a tap inverter
top-105  as E1, an inverter beside the centre drives the table's branch
         (4 steps) on M8/M9
top-106  as top-105 with the whole trunk on M8/M9
top-107  top-105 with M8/M9 values in the estimates
top-108  top-107 with the early roots on the climb
top-109  whole trunk on M8/M9, table branch from the climb through an
         inverter, 3 equal steps of 171 um, estimates as top-107
top-110  as top-109, table branch straight on the climb's net, 4 steps
top-111  as top-109, last leg 140 um (committed)
top-112  as top-109, last leg 120 um
=======  ===========================================================

=======  ============  ======  =========  ========  ==============  ======================  ======
trial    taps (ps)     spread  insertion  top skew  flow setup,     sign-off setup, hold    hold
                                                    hold (ps)       (ps, ends at FF)        cells
=======  ============  ======  =========  ========  ==============  ======================  ======
E1       292.1-341.5   49.4    663.2      65.8      -39.6, -53.3    -39.6, -56.0            13.56%
top-105  293.4-302.9   9.5     694.3      110.1     -53.4, -52.5    --                      13.21%
top-106  230.6-267.7   37.1    610.6      83.1      -74.5, -2.1     --                      12.63%
top-107  294.2-300.4   6.2     623.6      36.9      -27.5, -87.4    -27.7, -85.5            13.71%
top-108  301.4-314.8   13.4    635.3      39.5      -30.0, -82.2    --                      13.13%
top-109  240.0-246.8   6.8     572.9      37.8      -15.2, -60.5    -17.6, -58.9 (3,135)    13.08%
top-110  258.0-266.1   8.1     584.8      33.5      -21.1, -63.0    -31.5, -87.9 (3,071)    13.25%
top-111  238.6-244.2   5.6     569.4      35.7      -24.5, -61.8    -30.0, -53.4 (1,776)    13.49%
top-112  239.4-247.2   7.8     571.8      36.4      -12.1, -64.8    -19.3, -61.6 (3,207)    13.33%
=======  ============  ======  =========  ========  ==============  ======================  ======

In top-111 every limit of the clock report is met::

    tap spread                       5.6 ps  limit   15.0 ps  pass
    insertion, pin to tap          244.2 ps  limit  324.0 ps  pass
    insertion, tap to register     325.3 ps  limit  326.0 ps  pass
    insertion, root to register    347.5 ps  limit  437.4 ps  pass
    insertion, pin to register     569.4 ps  limit  650.0 ps  pass
    skew in top                     35.7 ps  limit   60.0 ps  pass

Its sign-off misses setup at SS by 30.0 ps on 2,217 ends (worst from ``ing_keep`` into
the skid of ``g_ingress[3]``) and hold by 50.9 ps at SS (111 ends), 53.4 ps
at TT (169) and 51.9 ps at FF (1,776), worst from ``ing_data`` into the
skids' spare registers. E1 missed hold by 23.1 ps at SS, 43.3 ps at TT and
56.0 ps at FF, so the worst hold is 2.6 ps better and the SS miss 27.8 ps
worse. The flow and sign-off agree within 9 ps on both checks, and no
``egr_ready`` path is among sign-off's worst. Top-109, top-111 and top-112
differ in the table's last leg alone, yet their sign-off figures range from
-17.6 to -30.0 ps in setup and -53.4 to -61.6 ps in hold. Top-111 was kept
for its hold and its tap spread, top-112 reads 10.7 ps better in setup. Repeated from the committed scripts (commit
6ae2845), top-111 gave the same final summary and clock report figure for
figure.

What failed or was left
~~~~~~~~~~~~~~~~~~~~~~~

* top-105 and top-106 had no layer values for M8 and M9 in the estimates
  (Cause, above). Top-106 showed how far a trunk on M8 and M9 can go: lanes
  within 3.5 ps and hold at -2.1 ps in the flow, with the top's registers
  unbalanced.
* top-108 moved the early roots onto the climb; tap spread 13.4 ps and no
  gain in hold.
* top-109 missed the tap to register limit by 0.1 ps (326.1 ps, the table).
* top-110 met every clock limit, but the climb's net carried the table's
  first 128 um and every tap came about 20 ps later, and sign-off read
  hold 25 ps worse than the flow on the ingress spare registers.
* The routed clock trees below the roots also take M8 and M9 now (164 of
  their nets in top-111), since the clock range reaches there. Both
  extractions read those wires alike, and no limit changed, but the trees'
  layers were not chosen.
* Input hold stays open. In top-109 the worst end captured on a register
  33 ps after the reference register at FF (within-unit spread of the
  ingress skid's gated tree), and the derates add about 35 ps on clock paths
  of 350 ps that get no reconvergence credit. The hold repair stops short of
  these ends with hold cells at 13.5% of cell area.
* The whole sign-off was not run on any of these layouts.
* The trunk of top-111 was taken into commit 6ae2845, back out in commit
  3a77cea and in again in commit ea93338 (``lane_rate_ports.rst``). The top's limits allow no signal or clock net above M7,
  and the whole run of top-116, on that trunk, failed its routing check
  with 280 nets on M8 and M9 (``lane_rate_ports.rst``). None of these
  trials ran that check.

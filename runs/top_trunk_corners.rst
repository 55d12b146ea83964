The trunk across corners
========================

These runs are trials of the top's tree script that main does not carry:
main and release 1.0 keep the trunk of top-80 (0.16 um wires, INVx13 at
most 150 um apart). Top-91 brought sign-off's hold at FF from -60.9 to
-24.9 ps, but setup at SS went from -48.3 to -59.8 ps on the input ports and
the clock report missed insertion by 63.8 ps, so the change waits for a fix
of the inputs' window and of the trunk's length. The settings and script
changes named below (``TOP_BRANCH_STEP``, the parity rule in ``branch``)
exist only in that trial.

The top's clock trunk runs from ``clk`` up the west column and east along
the north strip to a centre above lane 1. From there the west and east
points feed two lanes each, a branch of its own feeds the table, and each
lane's branch ends in its tap, the roots beside the tap and two risers to
the strips. Below the taps the partitions' trees are almost all cells, and
they take 0.61 of their SS delay at FF (a lane's tree, 295.6 against
181.2 ps in flat timing with sign-off's extraction of the top).

Cause
-----

Sign-off's extraction gives every M6 and M7 wire the resistance of the
least width, so the trunk's 0.16 um rule counts as a 0.032 um wire there
(the record "Pin registers of the top's counters", section "Extraction of
the trunk"). With
repeaters 150 um apart each stage is then more wire than cell, and wire
delay does not scale between corners. Read from sign-off's parasitics of
top-80 (arrival at each cell's output, ps):

=========================================  ======  ======  =====
stretch                                    SS      FF      FF/SS
=========================================  ======  ======  =====
west point to lane 1's branch end          108.7   90.7    0.83
lane 1's riser buffer to north riser end   84.7    71.7    0.85
lane 1's tree, tap to mean register        295.6   181.2   0.61
=========================================  ======  ======  =====

A register on an early root (at the west point) skips the branch, and a
strip register has a riser that the partitions' registers don't. The delay
chains balance both at SS in the flow's extraction, so in sign-off's view
the early roots stood 32 ps before the lanes' mean at SS and 48 ps before
it at FF, and the strip roots up to 50 and 42 ps after it. The hold miss of
top-80 at FF (decoder ``request_data`` on ``clock_root_west`` into
``g_lane_wr[0].data`` behind lane 1's north riser, -60.9 ps) is the sum of
both.

At the least width (top-82) the flow sees what sign-off sees, and the SS
offsets came within 30 ps, but the stretches still scale at 0.84 and 0.85
and the early roots stood 40 ps early at FF.

Fix
---

* Below the centre, the repeaters are INVx6 at most ``TOP_BRANCH_STEP`` =
  66 um apart, so each stage is mostly cell. In a chain of equal stages on
  sign-off's resistance and capacitance per um (14.5 ohm, 0.145 fF), INVx6
  at 60 um scales at 0.61 and INVx13 at 150 um at 0.82, and INVx6 costs
  about 13% more delay per um than INVx13 at its best spacing. Larger
  inverters scale less at any spacing (INVx13 0.70 at 30 um).
* The common trunk from the pin to the centre keeps INVx13, now at most
  ``TOP_TRUNK_STEP`` = 100 um apart. It is shared by every register, so its
  scaling moves no register against another.
* The table's branch is about 150 um longer than a lane's from the centre.
  On INVx6 its tap came 25 ps after lane 1's at SS (top-90), and it takes
  INVx8, which is faster per um at about the same scaling.
* The trunk is drawn at the least width (0.032 um, twice the least
  spacing), so that the flow balances the roots on the delays that sign-off
  reads.
* ``branch`` in ``top_clock_tree.tcl`` lays one inverter more wherever the
  count would leave its end inverted, counted from the pin, so every branch
  point, tap and root keeps the clock's polarity at any step. Before, only
  the risers kept an even count, and run top-85 (0.032 um, 75 um steps)
  stopped with lane 0's branch inverted. The table's tap is now a buffer
  like the others.

Results
-------

Arrivals, and the offsets of register groups from the lanes' mean register
arrival, in sign-off's extraction of each run (the clock report's script on
sign-off's SPEF, flat with the partitions' routed netlists), ps at SS / FF:

=================================  =============  =============  =============  =============
figure                             top-80         top-82         top-90         top-91
=================================  =============  =============  =============  =============
lanes' mean register               678.7 / 473.5  682.1 / 477.0  698.0 / 451.9  691.1 / 447.9
lane 1 tap                         380.0 / 287.6  385.8 / 293.1  409.2 / 274.3  404.0 / 271.2
north strip root of lane 1         689.9 / 489.1  666.5 / 476.9  672.4 / 432.4  670.7 / 431.7
``clock_root_west`` registers      -31.9 / -47.8  -13.3 / -39.7  +13.3 / +1.6   +7.9 / -3.0
lane 1's north root registers      +50.1 / +42.1  +23.6 / +26.7  +11.1 / +4.8   +18.8 / +10.7
every top root, from               -31.9 / -47.8  -13.3 / -39.7  +3.3 / -0.1    -9.5 / -4.5
every top root, to                 +50.1 / +42.1  +29.4 / +29.2  +25.7 / +24.3  +23.8 / +22.6
table's registers                  +21.9 / +11.8  +20.9 / +9.4   +43.6 / +14.3  +26.7 / +14.6
=================================  =============  =============  =============  =============

The lane tap is about 25 ps later at SS and 15 ps earlier at FF than in
top-80, because the branch is now INVx6 stages that scale like cells. The
partitions' mean follows its tap. The early root moved from 48 ps early at
FF to within 3 ps, and in top-91 no root of the top stands more than 24 ps
from the lanes' mean at either corner. The top's units still stand later
at SS than the lanes, because their target is the mean of all five
partitions and the table's registers come late.

======================================  ==============  ==============  ==============  ==============
figure                                  top-80          top-82          top-90          top-91
======================================  ==============  ==============  ==============  ==============
trunk width, branch step, repeaters     0.16, 150,      0.032, 150,     0.032, 60,      0.032, 66,
                                        INVx13          INVx13          INVx6           INVx6, INVx8
flow setup at SS                        -24.4 ps        -51.9 ps        -49.8 ps        -60.8 ps
flow hold                               -9.4 ps         -52.4 ps        -38.2 ps        -24.6 ps
hold cells of the top's cell area       14.04%          14.73%          12.93%          13.55%
taps (clock report, SS)                 324.0 to 339.9  362.2 to 375.4  381.3 to 419.5  374.9 to 392.8
tap spread                              15.9 ps         13.2 ps         38.2 ps         17.9 ps
insertion, pin to register              666.2 ps        694.9 ps        740.5 ps        713.8 ps
sign-off setup at SS                    -48.3 ps,       -47.4 ps,       -48.0 ps,       -59.8 ps,
                                        4,613 ends,     4,697 ends,     5,197 ends,     5,503 ends,
                                        -78.0 ns        -113.6 ns       -134.1 ns       -197.8 ns
sign-off hold at FF                     -60.9 ps,       -57.3 ps,       -39.9 ps,       -24.9 ps,
                                        7,428 ends,     5,477 ends,     3,653 ends,     1,933 ends,
                                        -144.0 ns       -105.5 ns       -37.9 ns        -10.4 ns
======================================  ==============  ==============  ==============  ==============

The sign-off rows are ``signoff run --only slack`` on each run's final
layout. Its ``clocks`` check passes on top-91 (10 of 10 items). Flat timing on sign-off's extraction of top-91 passes every group
between partitions and the top at FF (lane to top +11.2 ps, against
-28.4 ps on 1,545 ends in top-80), and every group at SS but table to
lane (-31.6 ps, 77 ends, against -47.4 ps in top-80). Each worst hold and
setup path of top-90 and top-91 in sign-off runs from an input port
(``ing_data``, ``ing_keep``, ``ing_meta``, ``egr_ready``) into the ingress
or egress registers, for example at SS in top-91::

    698.9  reference register, late (g_ingress[0] config skid, lane 1's north gates root)
    573.3  g_ingress[2].g_data.u_skid.out_data[514], early (lane 3's north gates root)
    190.9  four HB cells of the 258.5 ps from ing_keep[130]
    -59.8  slack

Runs top-90 and top-91 start from top-80's placement, in a build of their
own.

Open
----

* The input ports' window. Their registers hang on roots whose paths part
  from the reference register's at the centre, and the 5% derates on the
  separate clock paths (about 900 ps of the two at SS, 600 ps at FF) take
  some 45 ps at SS and 30 ps at FF. The routed
  repair traded it differently in top-90 and top-91, and sign-off setup on
  the inputs is worse than in top-80.
* Insertion. The trunk to a lane's tap is about 730 um, which at the least
  width costs 375 to 410 ps to the taps, against 340 ps. The clock report
  misses pin to tap, tap or root to register, insertion and tap spread
  (lanes 0 and 1 come 7 to 18 ps after lanes 2 and 3, whose branches have
  the same length). In sign-off's extraction of top-91 the branch nets of
  lanes 0 and 1 carry 27.7 and 28.3 fF, those of lanes 2 and 3 22.6 and
  22.7 fF, on about the same resistance, and the west point's net 19.4 fF
  against the east point's 15.4 fF.
* Table to lane 0 at SS. The table's tap now comes 6 ps after lane 1's at
  SS (410.1 against 404.0 ps), and its register launches 26 ps earlier than
  in top-90, but the worst path from ``u_table`` to lane 0 crosses the die
  over four repair buffers and its data took 60 ps more.
* The ``clocks`` check was stopped unfinished on top-90 to start top-91.

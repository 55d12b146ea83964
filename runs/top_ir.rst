Supply drop of the top with the partitions' currents
=====================================================

The top's whole sign-off run top-51 was the first in which the ir check loads
each hardened partition with the power of its own run (159.5 mW for the table,
95.8 mW for each lane). It failed both rails at the table::

    fail drop/VDD: 6.1047 % (at most 2), 42.7 mV at u_table (480.276, 176.877)
    fail drop/VSS: 2.7824 % (at most 2), 19.5 mV at u_table (480.276, 176.493)

Run top-61 passes::

    PASS  ir           2 of 2 items passed, 636 s
            note: static, with ideal supplies: VDD over its 100 pin shapes on M9; VSS over its 100 pin shapes on M9

Cause
-----

The analysis draws a partition's current at the middle of each of its M6 pin
straps, which is x = 480.276 um on the table. From there the current runs
along the 0.288 um strap to the nearest via stack whose M9 strap is a pin. The
current map of top-51 shows it for one pair of table straps::

    M6,471.9940,179.5770,M6,480.2760,179.5770,3.358e-03    VDD, 8.3 um west
    M6,480.2760,179.5770,M6,482.4520,179.5770,4.021e-05    VDD, east
    M6,477.3940,179.1930,M6,480.2760,179.1930,3.478e-03    VSS, 2.9 um west

Nothing fed the straps east of x = 479.46 um. Every M9 strap there reaches
into the keep-out at its north end, and the grid script had dropped the whole
pin of such a strap. M8 does not cross the partitions, so those M9 straps
reached the supply only through the M8 straps north of the table, 180 um
away. The nearest fed VDD stack stood 8.3 um west of the table's middle and
the nearest fed VSS stack 2.9 um, hence the factor of two between the rails. At
0.38 ohm per square, 8.3 um of strap is 11 ohm, which gives 37 mV at 3.4 mA.
The same gap left the top's own cells above the table at 14.5 mV on VDD.

The stacks themselves are alike on both nets. In top-51's final database each
partition has 592 to 704 stacks a net, with 15 V6, 15 V7 and 10 V8 cuts each.
The partitions' pin straps are not the cause either: the partitions' own runs
feed each strap over its whole length, and at the top it is fed only where an
M9 strap of its net crosses it.

Fix
---

Two changes in the top's grid scripts:

* An M9 strap that reaches into the keep-out is split at the keep-out's south
  edge, and the part below stays a pin. That gives 22 more pin straps, and the
  hand-off LEF shows only the parts in the keep-out as obstructions.
* M9 straps are 0.8 um wide at 5.4 um a net (2.7 um apart) instead of 1.6 um
  at 10.8 um, so no point of a partition's pin lies more than 2.7 um from a
  stack of its net. Each partition now has 1,258 (lane) or 1,344 (table)
  stacks a net. M8 is unchanged.

We estimate the worst case from the current map: a strap fed from both sides
at 2.7 um has 3.6 ohm of M6 on each side and about 1.75 ohm a stack, so the
table's 3.5 mA a strap gives about 9 mV (1.3%) wherever the table stands.

The offset was first left at 1.0 (run top-60). Stacks are cut to the overlap
of the M9 strap and the partition's pin, and there straps overlapped the pin
ends of lanes 0 and 1 and the table by 48 to 104 nm. This left M8 pads 54 nm
wide, and the deck found 424 M8.W.2 markers on its floorplan. At offset 0
every overlap is the whole strap, but for lane 2's two ends at 0.4 um. This
depends on where the partitions stand.

Before and after
----------------

Each step was first tried with the grid rebuilt on top-51's database and the
same loads (analysis only, since the rebuild ignores signal wires):

======================================  =======  =======
grid on top-51's layout                 VDD      VSS
======================================  =======  =======
as built                                6.10%    2.78%
keep-out straps split                   1.70%    1.92%
and M9 0.8 um at 5.4 um, offset 1.0     1.24%    1.24%
and offset 0                            1.23%    1.22%
======================================  =======  =======

The sign-off ir check on the routed runs, drop in mV (2% is 14 mV):

=======================  ===========  ===========  ===========  ===========
level                    top-51 VDD   top-51 VSS   top-61 VDD   top-61 VSS
=======================  ===========  ===========  ===========  ===========
lane 0                   6.19         7.00         4.03         3.94
lane 1                   6.36         6.86         3.35         4.39
lane 2                   7.37         5.57         2.41         4.58
lane 3                   4.63         7.73         3.06         4.48
table                    42.73        19.48        7.76         7.58
top's own cells, worst   14.53        8.62         8.46         7.96
rail                     6.10%        2.78%        1.21%        1.14%
=======================  ===========  ===========  ===========  ===========

The worst of top-61 is in the top's own clock cells at mid-height, in the
channel between lanes 2 and 3 (VDD, 311.3, 227.1 um) and in the west column
(VSS, ``clock_riser_u_lane0``). Those cells read 8.6 mV in top-51 too.

Design rules
------------

The upper-layer rules (M4 to M9, V4 to V8) of the flow's KLayout deck were
run on the whole die as in the DRC record of the supply stacks, on a stream of
the final DEF with the partitions as their LEF pins. This is a diagnosis that
leaves out the cells' and the partitions' own layouts.

=============  ========  ========
rule           top-51    top-61
=============  ========  ========
M6.W.2         0         0
M7.W.2         0         0
V6.S.1-2-3     0         0
M8.W.2         0         0
M4.S.3/4/5     8,600     9,250
M5.S.5         2,320     2,378
V6.M7.AUX.2    58,973    115,347
V7.M8.AUX.2    106,802   200,564
=============  ========  ========

The last four rows are rules that stock blocks break too, and the AUX rows
double with the stacks. The hand-off LEF check and the floorplan check of
top-61 pass, and so do the sign-off command's grid, macros and routing checks
(``--only grid,macros,routing``).

The sign-off command's own drc (``--only drc``) on top-61 was stopped after 82
minutes, with about 200 of its 486 windows done, and gave no verdict. The
deck's cell and partition layers are therefore unchecked on top-61.

Timing
------

The grid changes the placement, through the M7 pads of the stacks over the
partitions, and the top's timing moved with it. From ``summary_final.rpt``:

==================  ===========  ===========
figure (final)      top-51       top-61
==================  ===========  ===========
setup WNS           -40.3 ps     -74.9 ps
setup TNS           -9.90 ns     -22.55 ns
hold WNS            -8.2 ps      -0.3 ps
hold cells          11.2%        12.0%
cells               70,176       71,512
==================  ===========  ===========

The worst setup path of top-61 runs from ``u_cfg_decoder.request_second_mac``
in the north strip to the reply stage at lane 0's south-west corner, down the
west column through ten buffers, with a capture clock 92 ps before the launch
clock. The grid adds nothing on the signal layers of that column. In top-60
the routed repair undid its hold rounds and left hold at -81.6 ps. We have not
shown how much of either change is due to the grid.

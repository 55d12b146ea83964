The top's clock units and the inputs' window
============================================

Runs top-92 to top-98 change the top's clock tree step and its routed
repair, from the placement of top-84, and top-100 and top-101 the ends of
the trunk's branches. Main carries top-98 from commit afe2adc and top-101
from commit 18059a3. The trunk's 0.16 um wires and the partitions are those
of top-84.

Failing paths
-------------

In top-84 the top's flow missed setup by 24.4 ps (TNS -12.5 ns) and hold by
9.4 ps, nearly all on the north inputs into the ingress skids. Timed one
corner at a time, as sign-off times them, on the flow's extraction, 1,652 of
5,518 ingress endpoints missed setup at SS, 1,012 of them in lane 3's skid,
and most had under 10 ps of hold at FF to give. A typical path at SS::

    629.8  reference register, late (g_egress[3] entry, lane 3's south gates root)
    542.7  g_ingress[3].g_data.u_skid.out_data[314], early (lane 3's north gates root)
    264.3  input buffer, HB4, AO32 and HB2 from ing_data[1850]
    -25.0  slack

Cause
-----

* A port's budget counts from a reference register's clock pin, and the
  timer gives a port path no reconvergence credit. The 5% derates then act
  on the whole insertion of the reference and of the capturing register,
  about 90 ps at SS and 70 ps at FF on these paths, against the 24 to 30 ps
  that a path between two registers of one strip loses.
* The inputs' minimum delay of 0 then asks for about 86 ps of data delay at
  FF. An RVT hold cell is 2.0 to 2.1 times as slow at SS as at FF in its
  view, and 2.3 to 2.7 times on these paths with derates and slews, so the
  hold cells alone took most of the 250 ps that setup leaves at SS.
* Lane 3's ingress registers scaled unlike the rest: 9 ps after the top's
  mean at SS and 17 ps after it at FF. Their clock gates, ICGx1 in RVT,
  stood among their registers 95 um from the root that fed them, so the
  root's wire was the gate's load (79 ps at SS, 58 ps at FF). The routed
  trim balanced each unit at SS only.
* Hold cells were laid in the tree step on estimated clocks, and the routed
  trim then moved each unit by up to one chain buffer (26 ps at SS, 15 ps
  at FF), so many inputs kept 10 to 30 ps more hold at FF than they needed.

Fix
---

* Clock gates: each of the top's 26 gates takes ICGx2 in LVT and stands
  beside its root, and its own tree of buffers spans the way to its
  registers (commit c257304).
* Routed trim at both corners: the chain count of each unit makes the larger
  of its SS and FF distances from the partitions' mean least, and the first
  chain buffer's size (BUFx2 to BUFx6f) takes up the rest (commit 720e612).
* After the routed repair and its extraction, hold cells on setup misses are
  taken out where their paths keep 5 ps of hold at FF without them, and each
  RVT hold cell, then each combinational RVT cell, on a setup miss takes its
  LVT twin where the same margin holds (``flow/scripts/hold_trim.tcl``,
  commits 720e612 and afe2adc). A twin has the same footprint and wires.

Results
-------

Flow rows are the top's final report. Flat rows are ``make flat-timing``
sessions on the flow's extraction with the routed partitions. Sign-off rows
are ``signoff run --only slack`` on each layout. The top's register spread
is the standard deviation of its 14,392 register arrivals without derates.

===============================  ===============  ===============  ===============  ===============  ===============
figure                           top-84           top-95           top-96           top-97           top-98
===============================  ===============  ===============  ===============  ===============  ===============
flow setup, TNS                  -24.4, -12.5 ns  -31.7, -1.9 ns   -21.9, -0.8 ns   -29.2, -0.17 ns  -19.5, -0.12 ns
flow hold                        -9.4             -1.5             -10.8            -1.2             -1.2
top register spread SS / FF      10.5 / 8.3       6.5 / 6.5        --               --               6.5 / 6.5
flat setup at SS                 -26.4, 2,039     -33.1, 348       -24.8, 645       -32.7, 65        -22.2, 53
flat hold at FF                  -9.5, 547        -0.3, 2          -9.4, 8          +0.8             +0.4
flat table to lane at SS         -17.8            +4.7             -15.7            -3.3             -3.0
sign-off setup at SS             -48.3, 4,613,    -56.6, 3,696,    -45.1, 4,478,    -50.5, 4,343,    -45.4, 4,384,
                                 -78.0 ns         -32.2 ns         -57.8 ns         -43.9 ns         -45.2 ns
sign-off hold at FF              -60.9, 7,428     -60.1, 6,791     -56.2, 6,799     -60.6, 6,793     -60.6, 6,793
hold cells (repair's own)        11.82%           11.71%           11.48%           11.87%           11.86%
===============================  ===============  ===============  ===============  ===============  ===============

Top-95 takes the hold cells' LVT twins ahead of the routed repair, top-96
takes every RVT cell's twin there too, and top-97 moves the step after the
repair. In top-96 the repair that followed the swaps left 8 hold misses of up
to 10.8 ps at FF. Repeated from the same route, top-98 gave the same summary
figure for figure.

In top-98 flat timing misses setup on 53 ends: the control inputs
``egr_ready`` and ``ing_valid`` into the skids' valid and select registers
(the worst, -22.2 ps), ``ing_keep`` into the counters' pin registers, the
decoder's request registers into the reply stage, and one table response
into lane 0 (-3.0 ps). On the control inputs the registers keep 4 to 12 ps
of hold at FF (top-97), too little to take a hold cell out. The flat hold checks pass
at FF and SS in both modes. The tap spread is 3.6 ps (338.6 to 342.1 ps at
SS), within the 15 ps target, but insertion reaches 669.6 ps at the top's
registers and 655.9 ps in the lanes, against 650 ps.

Sign-off's figures stay far from the flat ones. Its extraction gives the
trunk's 0.16 um wires the resistance of the least width (the record "Pin
registers of the top's counters", section "Extraction of the trunk"), so a
clock path that runs longer on the trunk's branches and risers arrives
later there than on silicon. In top-98 ``clock_trunk_west_out`` sums to
3,864 ohm and 41.9 fF in sign-off's extraction at SS, and to 1,141 ohm and
59.2 fF in the flow's. Its worst hold path at FF in top-98 launches
on the decoder's early root at 361.9 ps and captures on lane 2's north
gates root at 497.6 ps, over ``clock_trunk_east`` (72.8 ps against 41.4 ps
on the west side), the branch and the riser.

Partition pins on the branch ends
---------------------------------

Each lane's clock pin was driven alone by a BUFx24 tap buffer beside it,
27 ps at SS of pure insertion, and in top-98 the lanes' registers reached
655.9 ps and the decoder's 669.6 ps against 650. In top-100 each lane's pin
hangs on its branch's last net; the tree builder works on the roots' nets
only and leaves that net alone. The lanes' taps came 30 ps earlier, but the
table's, behind its branch of four inverters and a tap inverter, came
22.7 ps after theirs. In top-101 the table's branch takes repeaters up to
200 um apart (``TOP_TABLE_STEP``), three inverters, and its pin too hangs on
the branch end (commit 18059a3).

==================================  ================  ================  ================
figure                              top-98            top-100           top-101
==================================  ================  ================  ================
taps at SS                          338.6 to 342.1    308.0 to 330.7    309.2 to 321.4
tap spread                          3.6               22.7              12.2
insertion: lanes, table, top        655.9, 659.6,     631.3, 651.7,     640.4, 634.5,
                                    669.6             642.1             648.7
tap or root to register             385.2             355.1             354.5
flow setup, TNS                     -19.5, -0.12 ns   -18.5, -0.04 ns   -20.0, -0.08 ns
flow hold                           -1.2              -1.3              +0.8
flat setup at SS                    -22.2, 53 ends    --                -29.4, 64 ends
flat hold at FF                     +0.4              --                +2.1
flat table to lane at SS            -3.0              --                +6.8
sign-off setup at SS                -45.4, 4,384,     --                -52.8, 4,230,
                                    -45.2 ns                            -37.6 ns
sign-off hold at FF                 -60.6, 6,793      --                -61.8, 6,873
sign-off hold at SS                 -14.1, 1          --                passes
hold cells, all HB and repair's     14.08%, 11.86%    --, 11.86%        13.27%, 11.00%
==================================  ================  ================  ================

Insertion and tap spread now meet the specification's 650 ps and 15 ps at
SS. The decoder's early root, at the trunk's west point, still carries
354.5 ps to its registers against the 310 ps of the plan's split, which
stays listed. Sign-off's worst setup path in top-101 runs from the table
into lane 0: the table's branch has fewer, longer stages, more wire in each,
and sign-off's extraction slows them more than the flow's. Repeated from
the committed scripts, top-101 gave the same summary figure for figure.

Trials not kept
---------------

* top-92 stopped in the routed repair: the first sizing step swapped a chain
  buffer that was marked dont_touch (ODB-0368).
* egr-1, on branch ``trial-egress-ready``: the egress skid's control forms
  its next states from registers and ``in_valid`` and lets ``egr_ready`` only
  select between them at the last gate (the choices kept as nets). In the
  flow's extraction every egress control end passed setup at SS (worst
  +5.1 ps, against 11 of 40 failing in top-97), but the new netlist placed
  counter 0/3's bits apart, and its increment path missed by 137.3 ps in the
  flow, so the RTL change waits for the counters' placement.
* top-93 and top-94 had the gates' LVT cells but not their move beside the
  roots. In top-93 the flow missed setup by 91.7 ps on the decoder's long
  wire to ``read_counter_stage`` through twelve slew and length buffers; the
  wire came back to order in top-94 and later runs without a change aimed
  at it, so that path stays fragile.

Not run
-------

The whole sign-off of top-98 is part of ``make signoff`` (run signoff-2, the
record "Sign-off from a clean checkout"). Top-101 has had no whole sign-off
run. No change was made to the partitions or the RTL here.

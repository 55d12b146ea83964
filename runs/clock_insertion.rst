Clock insertion of the partitions and trials of the top's tree
==============================================================

The clock report of the routed top of ae57218 (``make clock-report``, SS)
read the lanes' registers at 665 to 725 ps from the clock pin and the
table's at 548 to 579 ps, against 650 ps of insertion and 120 ps of skew.
Below the taps (330 to 365 ps) the lanes' trees took 334 to 375 ps and the
table's 183 to 215 ps. Both trees were built of RVT buffers, since the tree
builder keeps to one family of cells unless it is given a list.

Partition trees
---------------

The partitions' trees now take LVT buffers (``flow/partition_cts.mk``). In a
trial on the lane of ae57218 (run lane-12, the lane's scan order of then):

==============================  ===========  ===========
figure (lane, SS)               ae57218      lane-12
==============================  ===========  ===========
mean insertion after the tree   364.7 ps     282.3 ps
latency, early to late          329 to 403   246 to 323
hold cells after the tree       6.46%        4.65%
final setup WNS                 -35.2 ps     -27.1 ps
final setup TNS                 -6481 ps     -1642 ps
final hold WNS                  -10.0 ps     -12.3 ps
hold cells, final               8.04%        6.00%
utilization                     56.2%        55.3%
==============================  ===========  ===========

Both partitions then bring their registers to a common mean insertion of
280 ps at SS (``flow/scripts/clock_insertion.tcl``), the lane's own figure.
A partition whose tree is shallower gets clock buffers between its clock pin
and its tree, one at a time, until its mean is within half a buffer of the
target. The table's tree of ae57218 took three (286.9 ps, run table-12). With
the table's tree bounded at 20 ps of skew (runs/table_closure.rst) its own
mean is 281.4 ps, and it takes none.

On main, with the lane's scan chains by clock gate and the table's port
regions merged (runs/lane_closure.rst, runs/table_closure.rst), the lane
took no delay buffer (281.4 ps, run lane-13) and routed at -6.3 ps of setup
and -6.2 ps of hold, with hold cells at 3.2% of its area. Its sign-off
(``--only slack,electrical,clocks``) read -3.5 ps of setup on 5 ends and
-8.0 ps of hold at FF on the write and response inputs. The table with LVT
buffers (table-13) read -48.7 ps and a view asking 765 ps of minimum period,
so it keeps RVT buffers and takes one delay buffer to 272.9 ps (table-14):
-40.3 ps of setup, -6.6 ps of hold, a view of 719.5 ps. A routed repair
aiming at 5 ps of hold on the lane took its hold from -6.2 to -5.3 ps and
its setup from -6.3 to -28.3 ps, and was not kept.

The top on those partitions:

==========================  ===========  ===========  ===========
figure (SS)                 ae57218      top-27       top-28
==========================  ===========  ===========  ===========
lane taps                   330 to 351   333 to 350   341 to 353
table tap                   364.6        354.6        362.2
lanes' registers            665 to 725   600 to 657   607 to 660
table's registers           548 to 579   571 to 618   606 to 631
top's registers             508 to 750   517 to 790   468 to 740
skew overall                241.7        272.9        272.0
setup WNS, flow final       -130.3       -130.1       -107.9
hold WNS, flow final        -101.7       -76.6        -9.5
hold cells                  12.8%        22.5%        16.7%
==========================  ===========  ===========  ===========

top-27 has the table of table-13, top-28 that of table-14. The partitions'
registers now stand within 55 ps of each other, and the top's own registers
(median 711 ps in top-27) come up to 130 ps after them. The top's hold cells
grew for that reason: the lanes launch earlier into the top's later
registers. The top's tree is the next work.

Trials of the top's tree
------------------------

The top's registers hang on roots beside the lanes' taps, and their trees
cross 200 um to the strips (runs/top_routing.rst). Runs top-23 to top-26
tried a riser from each lane's drop up to the north strip and one down to
the south strip, each ending in a root there, with every register of the top
on the nearest root, and a trunk of 0.288 um in place of 0.16 um. They ran on
the partitions of lane-12 and table-12, in a build of their own.

* top-23 (risers, 0.288 um) and top-24 (the top's own tree on the same
  partitions) both failed global routing with about 8,300 edges over their
  tracks, so the placement, not the tree, was the cause::

      [WARNING GRT-1285] 1350 nets must cross the edge of the area from
        (0.0, 27.9) to (12.5, 449.6) um, but at these settings the router
        counts 1314 tracks across it

  The placer had put about 6,700 cells, 900 of them flops, into the west
  column. A soft blockage over the column (``top_floorplan.tcl``) cleared it
  in top-25 and top-26.
* top-25 (risers, 0.16 um) and top-26 (risers, 0.288 um) routed:

  ==========================  ===========  ===========  ===========
  figure (SS)                 ae57218      top-25       top-26
  ==========================  ===========  ===========  ===========
  lane taps                   330 to 351   363 to 384   428 to 458
  table tap                   364.6        328.7        390.9
  lanes' registers            665 to 725   630 to 700   695 to 774
  table's registers           548 to 579   603 to 650   666 to 712
  top's registers             508 to 750   428 to 903   495 to 982
  setup WNS, flow final       -130.3       -189.9       -183.9
  hold cells                  12.8%        18.9%        19.7%
  ==========================  ===========  ===========  ===========

  The risers brought most of the top's registers (the skids and counters) to
  545 to 600 ps, but 40 to 100 ps before the lanes' registers. Four loads at
  each drop's end made the lanes' taps about 30 ps later, so the table's
  branch, which has none, came 35 to 55 ps early. The tree builder hung the
  clock gate of lane 0's configuration skid 13 buffers of fanout two below
  its root, and those 1,284 flops came at 833 to 839 ps. The wide trunk was
  60 to 75 ps slower than the narrow one; its larger capacitance on the same
  repeaters outweighs its lower resistance.

Those trials were not adopted as they stood.

The top's tree of commit 2d2cf88
--------------------------------

Runs top-29 and top-30 took the risers further, on the partitions of
top-28:

* One buffer beside each lane's tap drives both risers, so that the branch's
  end carries three loads, as the table's tap balances.
* Each riser ends in two roots, one for the strip's registers, whose tree the
  builder makes, and one with no tree for its clock gates. The trees behind
  the gates are built first. A gate then comes a root buffer and a short wire
  after the riser, and the builder can no longer delay it inside a register
  tree.
* The drops take the line in each channel farthest from the supply's via
  columns. Lane 2's drop had run on a column's line, zigzagging through 50
  vias around the stacks, and came 19 ps after lane 1's.
* top-30 puts the gates whose own trees are deeper than 180 ps (the reply
  registers, which stand in both strips, and the table's write registers) on
  early roots at the H's west and east points again.

==========================  ==============  ==============  ==============
figure (SS)                 top-28          top-29          top-30
==========================  ==============  ==============  ==============
taps                        341 to 362      336 to 351      333 to 347
tap spread                  21.6            15.0            14.4
top's registers             468 to 740      436 to 836      435 to 685
top's, 10th to 90th pct.    --              588 to 632      571 to 623
lanes' and table's          606 to 660      586 to 657      577 to 654
pin to register             739.9           835.8           684.8
setup WNS, flow             -107.9          -55.3           -115.0
setup TNS, flow             -25.3 ns        -124 ns         -9.0 ns
hold WNS, flow              -9.5            -11.2           -16.2
hold cells                  16.7%           15.0%           15.1%
==========================  ==============  ==============  ==============

The top's registers now stand with the partitions', but for the counters'
keep registers at the ports (435 to 560 ps), whose trees are one or two
buffers deep under roots of a thousand registers. Every worst path of
top-28 to top-30 is the table's response to lane 0 across the top, about
540 ps of BUFx2 strings from the repair, which the tree does not move. The
trunk still takes 347 ps from the pin to the last tap, against 320 ps.

Buffers of the top's buses
--------------------------

Every worst path of top-28 to top-30 ran from the table's response
registers to lane 0's, across the top on strings of BUFx2 that repair had
put on the long wires (``max_length``, ``rebuffer`` and ``load_slew``
cells), about 540 ps of the path. With BUFx2 and BUFx3 barred from the top's
repair alone (commit 728e653), run top-31 read:

==========================  ===========  ===========
figure (flow, final)        top-30       top-31
==========================  ===========  ===========
setup WNS                   -115.0 ps    -32.1 ps
setup TNS                   -8.99 ns     -2.79 ns
hold WNS                    -16.2 ps     -9.8 ps
hold cells                  15.1%        13.2%
cells                       81,082       75,981
==========================  ===========  ===========

The clock report of top-31 reads taps at 335 to 342 ps (6.6 ps of spread),
the partitions' registers at 581 to 648 ps and the top's at 437 to 646 ps
(10th to 90th percentile 561 to 613 ps), 648.2 ps of insertion and 211.4 ps
of skew. Its flat timing reads -59.2 ps of setup (the top's ``egr_ready``
into the egress skids' clock gates; table to lane -31.5 ps, top to lane
-29.9 ps) and -6.3 ps of hold at FF on the top's egress outputs.

Two trials on top-31 were not kept. top-32 gave the top's tree builder
``-may_skew 0``, in case the counters' port registers came early as skew on
purpose: the layout came out the same as top-31's. top-33 put three buffers
ahead of each root of ungated registers, since those hang one or two buffers
below their root while the gated registers come a gate and its tree after
theirs: the top's registers spread from 505 to 723 ps, the taps from 332 to
353 ps, and setup fell to -86.8 ps.

Delay chains to the partitions' mean
------------------------------------

In top-31 the tree builder had balanced each root's registers among
themselves only. The gated registers came a gate and a tree four buffers
deep after their root, but the ungated ones hung directly on their strip
root or one to three buffers below it, the depth following the count of
registers on the root::

    root                        registers  depth  arrival (SS, ps)
    clock_root_north_u_lane0           16      1  437
    clock_root_south_u_lane1           95      2  469 to 472
    clock_root_north_u_lane3         2017      4  559 to 578
    gates under the strip roots      ~1300      6  583 to 616

The three buffers of top-33 added the same delay to every root, so the
shallow roots stayed early and the deep ones went late.

Each root of registers and each clock gate of the top now gets its own
chain of BUFx4 after the tree and before repair (``top_clock_tree.tcl``,
called from ``cts_post.tcl``), one buffer a round, until the mean arrival
of its registers at SS is within half a buffer of the partitions' registers.
In top-40 that target was the partitions' pins plus their 280 ps setting,
and the top's registers came 18 ps after the partitions' mean: extracted,
the lanes' registers stand 268 ps and the table's 242 ps below their pins,
24 and 31 ps less than their tree steps estimate. From top-41 on the
target takes each partition's insertion from its slow view, midway between
its shortest and longest clock tree path (269 and 242 ps). The 32 units
took 77 buffers. top-42 is the committed code, and it came out the same as
top-41.

=================================  ============  ============  ============
figure                             top-31        top-40        top-42
=================================  ============  ============  ============
taps (SS)                          335 to 342    340 to 347    337 to 348
top's registers (SS, late)         437 to 646    593 to 663    602 to 657
skew in top                        209.2         70.1          55.5
skew overall                       211.4         74.7          74.8
pin to register                    648.2         662.7         657.2
mean arrival, lanes / top (SS)     576 / 538     --            580 / 582
mean arrival, lanes / top (FF)     360 / 338     --            364 / 365
port registers from mean (SS)      --            +7 to +32     -17 to +22
port registers from mean (FF)      --            --            -15 to +13
flat setup, SS                     -59.2 (5504)  --            -53.8 (2296)
flat setup, table to lane          -31.5         --            -10.2
flat setup, top to lane            -29.9         --            -36.7
flat hold, SS                      +28.7         --            +28.7
flat hold, FF                      -6.3 (443)    --            +2.3
flow setup WNS, final              -32.1         --            -53.4
flow setup TNS, final              -2.79 ns      --            -33.9 ns
hold cells, flow final             13.2%         --            14.3%
hold cells, make targets           15.5%         --            16.7%
=================================  ============  ============  ============

Port registers are the 7,980 that sign-off counts; their arrivals are
midway between early and late, as sign-off takes them, against the mean of
all 91,589 registers. In top-31 they were read by late arrival alone, 181
to 2 ps before the late mean. Counts of missing ends are in parentheses.

The flow's own setup looks worse because the flow's mean holds the top's
registers alone. In top-31 that mean was about 40 ps before the flat one, so
the flow timed the inputs against an earlier reference than sign-off does.
Now both means agree, and the flow shows what flat timing shows: the ingress
inputs (370 ps outside, 0 ps of minimum delay) into the skids and counters
miss setup by up to 54 ps. Their hold cells cost the setup: the worst path
(``ing_valid[3]`` into ``keep_taken[10]``) carries 88 ps of HB1 cells.

Hold cells were not reduced. About 14,000 of the 20,300 cells in the top lie
on the inputs into the ingress skids, which stood at the mean in top-31 as
well; the counters' own registers carried 330 of them in top-31 and 1,680
now. An input held at 0 ps after the mean arrival needs about 50 to 70 ps of
path at FF into a register at the mean, since the reference pin and the
register share no clock path for pessimism removal. The margins of hold
repair were left as they were.

Left open: the lanes' registers reach 654 ps and the reply registers 657 ps
(late), over the 650 ps insertion. The lanes' share is the trunk, whose east
half routed up to 10 ps slower than in top-31 (taps 337 to 348 ps, against
the split's 340 ps), and the reply gate's own tree spreads its registers
over 52 ps. The registers on the early roots stand 368 ps below those roots,
over the 310 ps below a tap.

Sign-off's clock check on top-42 (``signoff run signoff/capstan_encap.toml
--only clocks -j 4``, 47 minutes) passed every item of its own::

    pass port_skew/func/SS/clk: 0.022041 ns (at most 0.037),
         g_ingress[1].u_ingress_count.keep_taken[18] at 0.6603, mean 0.6382;
         0 of 7980 port registers over
    pass port_skew/func/TT/clk: 0.020453 ns; pass port_skew/func/FF/clk: 0.018788 ns
    pass slew/func/TT: 33.848 ps (at most 60)

It failed only on the pending row of top-28's port skew, which is removed.

Reply stage region
------------------

The clock report of top-44 read 758.2 ps of insertion at the reply stage's
registers. Their clock gate hung on an early root, but its own tree spanned
both strips (430 ps estimated at the tree step, about 150 ps more extracted),
because the stage takes the decoder's reply in the north strip and feeds the
reply merge at lane 0's egress in the south strip, and the placer spread its
260 registers along the west column between them.

An inclusive region now holds the stage in the south strip at lane 0's
south-west corner (``flow/scripts/top_regions.tcl``). The trials on the way:

* top-45 put the region and one for the decoder in the strips over lanes 0
  and 1. The scan swap replaces every flop after the floorplan, so the
  swapped flops had left their groups, and the detailed placer kept every
  other cell out of both boxes: the egress skids' gated trees grew to 320 to
  530 ps. The regions are now made after the swap, in the floorplan's post
  hook.
* top-47 sized each box for its cells at 35%, at the strips' west ends.
  Every root and gate of the top then came to 518 to 540 ps at the tree step
  (target 528.7 ps), but global routing overflowed at the decoder's box,
  where the west edge's scan wires enter the north strip (24,695 tracks
  over, 138% at the worst place).
* top-49 left the decoder free and moved the reply box to the middle of the
  strip over lane 0 at 20%: 3,239 tracks over beside the box. The decoder's
  capture gate again came to a tree of 447 ps.
* top-50 is the reply box alone at the south-west corner at 35%: global
  routing passed (102 edges over during the iterations, none at the end).

top-51 is top-50's flow on the partitions of lane-29 and table-26, with the
routed repair padding no end that already meets hold (as the lane's, runs
``lane_ingress_hold.rst``):

=================================  ============  ============
figure                             top-44        top-51
=================================  ============  ============
taps (SS)                          336 to 356    328 to 343
tap spread                         20.0          14.6
top's registers (SS, late)         610 to 758    595 to 662
insertion, pin to register         758.2         661.6
skew overall                       148.2         66.2
skew in top                        148.2         66.2
flow setup WNS, final              -50.0         -40.3
flow setup TNS, final              -11.5 ns      -9.9 ns
flow hold WNS, final               -17.9         -8.2
hold cells, flow final             21.4%         11.2%
cells                              89,438        70,176
flat setup, SS                     -70.9 (1367)  -40.3 (770)
flat setup, table to lane          -26.4         -23.0
flat setup, top to lane            -15.7         +16.2
flat hold, FF                      -22.6 (5221)  -9.0 (425)
=================================  ============  ============

Still open on top-51: lane 0's tap comes 8 ps after the other taps (343.0
ps against the plan's 340 ps), so lane 0's registers reach 656.7 ps, and the
decoder's capture gate, now free again, clocks its request registers at
641.6 ps. Its worst path runs from them to the counter read stage over
strings of BUFx2 and BUFx3 (-40.3 ps). The flat hold misses at FF lie on
inputs into registers whose roots took six delay buffers: balanced at SS,
they come about 44 ps after the top's mean at FF (366.6 ps).

Two later trials were not kept. Both started from top-55 (the RTL of the
rtl check's fix, whose flow put the decoder's request registers 470 um from
the reply stage and ended at -144.4 ps on that path, over strings of BUFx2,
BUFx3 and HB1 buffers that repair had laid before the routed stage):

* top-56 barred BUFx2 and BUFx3 from the routed repair as well. It could
  not take out the chains laid earlier and ended at -211.2 ps.
* top-57 put the reply stage's region in the middle of the west column, half
  way between the decoder and the merge. Global placement stopped, because
  the column has no free row area for a region (GPL-0303).

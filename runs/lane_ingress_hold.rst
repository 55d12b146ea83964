Lane ingress inputs: hold cells that setup paid for
===================================================

Whole run lane-28 (commit 40de132) failed sign-off on setup alone: ten
``ing_data`` inputs into the ingress skid missed by up to 2.0 ps at SS. Run
lane-29 rebuilds the lane from the routed repair on the same routed database,
and sign-off rows are ``signoff run signoff/encap_lane.toml --only
slack,electrical,clocks -j 4``.

Where the delay came from
-------------------------

The worst end of lane-28 at SS::

  ing_data[282] (in)                                       0.6824
  input345/Y (BUFx6f_ASAP7_75t_L)                          0.7049
  hold11212/Y (HB3xp67_ASAP7_75t_R)                        0.7824
  hold14029/Y (HB3xp67_ASAP7_75t_R)                        0.8650
  hold14030/Y (HB2xp67_ASAP7_75t_R)                        0.9217
  hold28775/Y (HB1xp67_ASAP7_75t_R)                        0.9563
  u_ingress.spare_data[282]$_DFF_P_/D                      0.9564
  slack (VIOLATED)                                        -0.0020

We read the hold of that end at FF in the flow's own mode (46 ps of input
hold margin once the tree stands) on each stage's database, with the stage's
wires, and found which step put in each hold cell:

=========  ===========  ====================================  ===============
stage      FF hold ps   cells added, FF delay                 against ps
=========  ===========  ====================================  ===============
place      +8.8         hold11212 (HB3, 34.7 ps)              about -26
cts        +12.8        hold14029 (HB3, 32.2), hold14030      about -42
                        (HB2, 23.1)
grt        +11.0        none
route      +13.4        none
eco        +27.7        hold28775 (HB1, 14.1; 34.6 at SS)     +13.4
final      +27.7        (sign-off +33.6)
=========  ===========  ====================================  ===============

The cells of placement and of the tree step were needed. After the tree the
input margin grows by 6 ps, the clock's slew raises the register's hold
time by about 8 ps, and the 5% derates act on the whole of both clock paths
(reference and capture), about 26 ps at FF. The routed repair's cell was
not: the end already held 13.4 ps against a 2 ps target. In lane-28 the
routed repair put 496 hold cells on 536 ends, although only 12 ends missed
hold. Of these ends 417 already held 5 to 25 ps at FF. The layout tool's hold
repair pads ends that meet the margin too, up to their setup slack, unless it
is told to keep nothing more in hand at such ends. A hold repair alone on
lane-28's routed database, with the same 2 ps margin, put in 529 hold cells
without that option and 13 with it, to the same worst hold slack (+1.4 ps).

The padding stopped at zero setup slack as the routed repair read it, and
that reading was up to 5 ps better than sign-off's. The repair read the
constraints before any wire was loaded, so the reference register it chose
(``u_aligner.held_data[101]``) clocked 4.8 ps ahead of the mean at SS on
the extracted wires (279.3 against 284.1 ps), and the inputs' setup looked
that much better. Read after extraction, the choice is
``u_body.u_store.g_entry[7].word[510]``, 0.35 ps from the mean at SS and
0.16 ps at FF.

We also checked the fast corner of the two-corner sessions against one
corner alone on sign-off's parasitics. The reference and capture latencies
agreed to 0.5 ps, and the flow's FF hold of every end read the same as
sign-off's less the flow mode's extra 6 ps, to 0.6 ps. The slow corner's
delays did not leak into the fast analysis. The lane has no divided clock,
only gated branches.

Fix
---

* The lane's routed repair keeps nothing in hand beyond its 2 ps hold
  margin at ends that meet it (the tools' make include). The table keeps its
  command as it was.
* The routed repair extracts the routed wires and reads them in before it
  reads the constraints, so that its reference register is the one nearest
  the mean at both corners. This holds for the table too.

Neither the budgets nor the 40 ps input hold margin changed.

Results
-------

=================================  ======================  ======================
figure                             lane-28                 lane-29
=================================  ======================  ======================
sign-off setup SS                  -2.0 ps, 10 ends miss   +1.4 ps
                                   (``ing_data[282]``)     (``tbl_rsp_action[95]``)
sign-off setup TT / FF             +79.5 / +120.2 ps       +82.7 / +121.8 ps
sign-off hold SS / TT / FF         +31.7 / +17.3 / +7.7    +31.7 / +17.6 / +6.3
sign-off output setup SS           +44.6 ps                +41.7 ps
sign-off output hold FF            +41.7 ps                +43.6 ps
``ing_data[282]`` setup SS         -2.0 ps                 +29.9 ps
``ing_data[282]`` hold FF          +33.6 ps                +19.6 ps
routed repair's new hold cells     496                     7
hold repair's cells (share)        7,045 (4.04%)           6,556 (3.80%)
all hold cells, target check       4.46%                   4.16%
flow's final setup / hold WNS      -4.5 / +3.3 ps          +0.7 / +2.2 ps
clocks, electrical                 pass                    pass
=================================  ======================  ======================

The worst ingress input now holds 12.1 ps of setup at SS
(``ing_data[385]``), and the worst setup end is a response input, 1.4 ps in hand, where the routed repair stopped at
+0.8 ps by its own reading. Hold at FF is 1.4 ps closer to zero
(``ing_data[88]``, +6.3 ps), because no end holds more than the repair aims
at. The slack check of lane-29 reports FAIL only because the pending row of
lane-28's setup miss no longer fails, and the row is still listed.

With the reference fix alone on the table's routed database (table-26), the
flow's final WNS went from -17.2 to -13.6 ps. Its sign-off slack (``--only
slack``) still passes: setup at SS +4.6 ps against +4.9 in table-25, hold at
FF +8.1 against +7.7.

Not checked
-----------

Only the slack, electrical and clocks checks ran on lane-29, and only slack
on table-26. The flow's
final report still takes the reference register that the tree step chose
and wrote out (``u_merge.m1_row[393]``, 6 ps after the mean at SS on the
final wires), because that step reads the constraints before the new
tree's wires are estimated. The hold repairs of the tree and global route
steps may pad ends that meet their 5 ps margin in the same way, and the
flow's stock steps take no option for that. Both were left as they are.

The trunk on M6 and M7, and the input registers ahead of the mean
=================================================================

Top-116 carried the clock trunk on M8 and M9 (``top_trunk_extraction.rst``),
and its whole sign-off run failed the routing check on 280 nets above M7,
the top's layer limit. Its hold missed on the data inputs by 87.8 ps at SS
and 75.3 ps at FF. These runs move the trunk back to M6 and M7 and bring the
registers that take the top's inputs ahead of the reference register. All of
them start from the placement of commit 1b83cbc (place.def unchanged since),
on lane-33 and table-31, and rerun the tree step onwards. Top-136 is the
layout of commit 931cf73.

Cause of the build-to-build difference
--------------------------------------

The trial top-114 (the trunk of top-101 on this RTL) read routed setup
-48.0 ps and hold +1.6 ps in the main build, and -69.2 and -1.6 ps in the
clean build of the CI dry run ci-20. Both builds had the same synthesis
netlist, views and placement DEF, but their floorplan databases differed:
the main build had kept a floorplan made while ``top_layer_rc.tcl`` was
set, and the clean build made one with the platform's values. The layer
values are stored in the database, and the tree step's repair moves cells
off the supply rails that sag most by the straps' stored resistance. The
logs of the tree step first differ there (five cells moved in the main
build, one in ci-20), and the trees differ from that point on. The
setting stood in ``cts.mk``, which the floorplan's stamp did not cover.
Commit 7927bc4 sets it in the top's ``config.mk`` and stamps the file with
the floorplan.

Trunk within M7
---------------

At 0.032 um, the least width of M6 and M7, the flow's extraction and
sign-off's read the same wire. Each stage of SLVT INVx13 and 125 um of wire
takes about 38 ps at SS, so the trunk is slower than on M8 and M9 (taps at
about 300 ps against 240 ps), and insertion stays under 650 ps. What the
runs changed:

* Equal spacing along a whole branch put the corner of a drop on the arm's
  net, and the router took the drop down the first free track. Lane 2's
  drop wove round the supply stacks of its channel at every M8 strap, and
  its tap came 9 ps after lane 3's (top-119). With a repeater at each
  corner every run is one straight wire from its driver (top-121: the lanes
  of each arm within 4.5 and 0.2 ps).
* The table's pin is 164 um above the south strip. Its branch leaves the
  clock pin through a buffer of its own and runs along the south strip,
  about 790 um against 735 um for a lane; over the north strip it came 35
  to 49 ps late (trial E1). Along the south strip its stages drive one wire
  each, and it came 11.5 ps before the earliest lane (top-123), so a buffer
  beside the table's pin drives it alone.
* The west arm, past the decoder, came about 9 ps slower than the east one
  (top-121); the H's centre stands 15 um west of the midpoint.
* A buffer trunk (BUFx24, 2.3 fF of input against 7.4 fF for INVx13) put
  the taps at about 370 ps on estimated wires, over the split (top-118).

=============================  =========  =========  =========  =========
clock report at SS             top-116    top-119    top-123    top-136
=============================  =========  =========  =========  =========
taps                           239.6 to   281.9 to   287.9 to   305.5 to
                               244.3      314.5      307.2      307.7
tap spread (15 ps)             4.7        32.6       19.3       2.2
insertion, pin to register     567.9      632.1      623.1      628.6
skew in the top (60 ps)        29.1       48.0       47.1       40.9
nets above M7                  280        0          0          0
=============================  =========  =========  =========  =========

Input registers
---------------

An input's minimum delay of 0 counts from the register nearest the top's
mean arrival, and a port path has no common clock path to credit. In both
timers the early and late arrivals of one clock path differ by about a
fifth of it: the 5% derates, and Liberty's input capacitance ranges, 30 to
40% wide, on cells that load a wire's far end (INVx13: 5.28 to 7.45 fF). On
top-119 at FF the reference register's own clock path read 342.2 ps early
and 418.7 ps late, and a trunk stage of 30 ps early took 37.6 ps late. A
data input into a register at the mean therefore needs about 90 ps of data
path at FF, and the same path is slower by a little over twice at SS, where
setup leaves about 240 ps after the input's 370 ps.

The units whose registers take inputs (those that ``get_fanout`` from the
functional input ports reaches with no register between) now aim ahead of
the partitions' mean, 4% at FF and 2% at SS. The ingress skids' gates hang
on the early roots at the H's points, the other input registers on roots of
their own beside the strip roots, and their chains take RVT buffers, which
are about 2.1 times as slow at SS as at FF against 1.7 for LVT: a unit
that is mostly trunk and riser wire stood 1.34 times as late at SS as at FF
against 1.42 for the partitions' registers, and a lead set at SS alone left
it on the mean at FF (top-123, top-126).

Sign-off (``signoff run ... --only slack``) and the flow's final report:

=======  ===========  =============  ===========  ==========  ========  ======
run      sign-off     sign-off hold  sign-off     flow        flow      hold
         setup SS     SS / TT        hold FF      setup       hold      cells
=======  ===========  =============  ===========  ==========  ========  ======
top-116  +0.6         -87.8 / -77.0  -75.3        -21.8       -84.4     11.32%
top-119  -46.6        pass / pass    -21.8 (318)  -50.1       -13.2     11.73%
top-123  -50.9        -3.9 / -2.7    -29.0 (319)  -41.0       -16.8     11.63%
top-127  -39.9        -0.4 / pass    -23.6 (342)  -37.9       -12.3     11.23%
top-128  -54.6        pass / pass    -21.8 (396)  -56.4       -6.4      12.02%
top-129  -68.2        -40.9 / -17.2  -21.6 (705)  -75.9       -30.8     12.29%
top-132  -85.8        -3.5 / -1.0    -15.4 (302)  -87.8       -14.2     11.76%
top-135  -122.3       pass / pass    -8.0 (182)   -123.8      +4.3      12.60%
top-136  -69.6        pass / pass    -10.5 (285)  -83.5       +4.9      13.05%
=======  ===========  =============  ===========  ==========  ========  ======

The hold cells are the final report's share; ``make targets`` counts every
hold-class cell and reads 15.15% for top-136. Flat timing of top-136
(``make flat-timing``) passes hold at SS and FF in both modes and misses
setup at SS by 82.7 ps on 450 top ends and by 4.9 ps on three ends from the
table's response into lane 1.

What is left on top-136:

* ``ing_keep`` into the ingress counters' first registers
  (``u_ingress_count.keep_pin``), which sample the pins beside the skids,
  misses hold at FF by up to 10.5 ps and setup at SS by up to about 20 ps:
  the window of those 256 registers is closed by about 30 ps. ``egr_ready``
  into the egress skids' control registers misses setup at SS by up to
  69.6 ps behind its hold cells and logic.
* The table's branch now parts from the lanes' at the clock pin, so a path
  between the table and a lane shares no clock cell.
  Flat timing reads setup -4.9 ps from the table's response into lane 1,
  which passed by 30.4 ps on top-116.

Whole run
---------

``signoff run signoff/capstan_encap.toml --record -j 6`` on top-136, with
lane-33 and table-31 (their whole runs stand, their sources unchanged),
took 8,073 s and reached every check::

    SIGNOFF FAIL capstan_encap (not signed off): 27 passed; failed: clocks;
    open: slack; not applicable: frozen, antenna, rebuilt, faults, record

* ``routing`` passes (6 of 6), ``top_layer`` among them. ``ir`` reads
  1.42% on VDD and 1.14% on VSS (top-116: 1.53%). ``gatesim`` passes 24 of
  24, ``mutants`` 2 of 2.
* ``slack``: setup -69.6 ps at SS, hold -10.5 ps at FF, as in the
  ``--only slack`` run.
* ``clocks`` fails one item::

      fail port_skew/func/FF/clk: 0.040138 ns (at most 0.037),
      g_ingress[1].g_data.u_skid.out_data[87]$_DFF_P_/CLK at 0.3559, mean 0.396;
      2254 of 10069 port registers over

  The ingress skids' gated units hang on the early roots, whose chains are
  long, and their RVT chains raised their SS to FF ratio further (1.58
  against the targets' 1.45). The routed trim met neither corner's aim, and
  left them 14 ps late at SS and 22.6 ps early at FF. The RVT chain was
  meant for the units beside the strip roots; the gated units did not need
  it.

Trials
------

=======  ================================================================
run      change
=======  ================================================================
top-118  trunk of BUFx24 on M6 and M7, table's branch from the climb
top-119  SLVT INVx13, table's branch along the south strip, ingress
         skids' gates on the early roots, lead 5% at SS
top-120  as top-119 with INVx8 (taps 300 to 319 ps, spread 39.5 ps)
top-121  repeaters at the corners (spread 19.0 ps)
top-122  top-121 with no lead: flow setup -214.9 ps, hold cells 15.84%
top-123  input registers on roots of their own beside the strip roots
top-124  top-123 with the centre 15 um west (lanes within 5.5 ps)
top-125  top-124 with a lead of 7%
top-126  LVT risers and roots, buffer at the table's pin (spread 5.4 ps,
         skew in the top 63.5 ps)
top-127  top-126 with a lead of 7% (skew in the top 68.6 ps)
top-128  top-126 with BUFx16f at the table's pin
top-129  top-126 with the north input registers on the early roots (not
         kept), and top-130 and top-131 the same with a lead of 4% and 6%
top-132  top-126 with a lead of 4% (skew in the top 41.7 ps)
top-133  top-132 with BUFx16f at the table's pin
top-134  top-128 again: the same figures
top-135  lead 4% at FF, none at SS, RVT chains for the input units
top-136  top-135 with 2% at SS (committed)
top-137  top-135 with 6% at FF: flow setup -123.6 ps
top-138  top-136 with LVT chains for the gated input units (not in main)
=======  ================================================================

Top-138 takes LVT chains for the ingress skids' gated units and keeps RVT
for the units beside the strip roots. The routed trim then left
``g_ingress[1]``'s unit 12.2 ps from its aims at worst, against 22.6 ps in
top-136. Sign-off (``--only slack,clocks``) reads setup -68.2 ps on 412
ends and hold -11.8 ps at FF on 280 ends, and the clock report a tap spread
of 3.8 ps and 43.7 ps of skew in the top. The sign-off run was stopped
before its clocks check ended, so the port skew at FF was not read. It is the next step for that check and needs a
whole run.

Top-127 read the best setup, but the lead of 7% spread the top's registers
over 68.6 ps against the 60 ps allowed within a level. Not run or not
checked: sign-off on top-118, top-120 to top-122, top-124 to top-126,
top-130 and top-137, and the clocks check on every trial; the nets above M7
were counted in the DEFs of top-119, top-120, top-123, top-127 to top-129
and top-131 to top-136 and top-138, and none was found.

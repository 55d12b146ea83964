The trunk on M6 and M7, and the input registers ahead of the mean
=================================================================

Top-116 carried the clock trunk on M8 and M9 (``top_trunk_extraction.rst``),
and its whole sign-off run failed the routing check on 280 nets above M7,
the top's layer limit. Its hold missed on the data inputs by 87.8 ps at SS
and 75.3 ps at FF. These runs move the trunk back to M6 and M7 and bring the
registers that take the top's inputs ahead of the reference register. All of
them start from the placement of commit 1b83cbc (place.def unchanged since),
on lane-33 and table-31, and rerun the tree step onwards. Top-136 is the
layout of commit 931cf73, and top-150 that of commit 742dde3.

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

Whole run of top-136
--------------------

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
top-138  top-136 with LVT chains for the gated input units
top-139  input roots fed from early stages, long chains, 6% / -3%
top-140  top-139 with the chain's master chosen on routed wires
top-141  top-138 with no RVT hold cells or buffers in the top's repair
top-142  top-140 with no lag at SS, the other units balanced at SS alone
         in the tree step, the trim's fixes (below)
top-143  top-142 with no RVT hold cells or buffers
top-144  top-143 with 15 ps of routed hold margin
top-145  top-143 with a lead of 5% and 10 ps of hold margin
top-146  top-145 without the buffer at the table's pin (spread 19.0 ps)
top-147  top-146 with a lead of 3% for units that also drive outputs
top-148  top-145 with five rounds of routed repair: rounds 4 and 5 undone
top-149  top-147 with the buffer at the table's pin
top-150  top-149 with a lead of 1% for units that also drive outputs
         (committed)
=======  ================================================================

Top-138 takes LVT chains for the ingress skids' gated units and keeps RVT
for the units beside the strip roots. The routed trim then left
``g_ingress[1]``'s unit 12.2 ps from its aims at worst, against 22.6 ps in
top-136. Sign-off reads setup -68.2 ps on 412 ends and hold -11.8 ps at FF
on 280 ends. Its whole run (commit 465ec43) was stopped after 3,721 s, when
the layout of top-149 had replaced it; by then ``clocks`` had passed the
port skew at FF (sign-off reported the pending row as no longer needed),
and routing, lvs, ir, gatesim and mutants had passed.

Input roots on early stages (top-139 to top-149)
------------------------------------------------

The trunk, risers and roots are about 1.37 times as slow at SS as at FF,
and the partitions' trees about 1.62 (their views: 275 and 170 ps of
insertion), so behind a riser the input roots of top-136 stood after the
top's mean at FF and before it at SS, the wrong way for both checks. Read
with the flow's extraction against the top's mean (x at FF, y at SS, in
ps), ``y - 2.1 x`` is what an input's window gains, since its hold cells
are bought at FF and paid about 2.1 times at SS. It read -22 to -36 for the
input roots and +63 to +67 for the ingress skids' gated units, which pass.

Each lane's north input root now takes the clock from the first stage of
the lane's branch and its south input root from the nearest stage of the
table's branch, so that a chain of 9 to 20 buffers makes up most of their
insertion, and each input unit's chain takes the SLVT, LVT or RVT buffer
whose ratio fits its two aims. Top-139 and top-140 (aims 6% ahead at FF
and 3% behind at SS) took the inputs off the top of the setup list, but
spread the top's registers over 76 to 137 ps at SS and lost setup on the
egress outputs and on paths between the top's units. Three causes were
found and mended for top-142:

* The routed trim could not remove a chain buffer that drives a root: the
  root is protected, and the removal was refused (``RSZ-0097``) while the
  trim counted it as done. It now unprotects the root first.
* Long chains run slower per buffer than the fleet's mean (in top-140 an
  SLVT chain of 17 read 28 ps a buffer at SS against 23), so a change of
  master missed by up to 125 ps. The trim now scales another master's step
  by the chain's own.
* The lag at SS spread the top's registers at SS, so the aims keep the
  input units on time at SS.

The registers of the south input roots also drive the egress pins
(``out_valid``, the ``slice_select`` copies of the output mux). For such a
register, what the clock gives its input side it takes from its output
side, and drawn as a straight line through top-136 and top-139 (flow) the
two sides of lanes 0 to 3 meet at -15, -23, -41 and -36 ps. Two further
changes widen every input's window instead of moving it:

* The top's repair takes no RVT hold cells or buffers (top-141, top-143).
  An LVT hold cell costs about 1.8 ps at SS for each ps at FF, against 2.0
  for RVT, so each input's padding at SS shrinks by about a tenth. The hold
  cells' share grows, since an LVT cell gives less delay for its area.
* Units whose input registers mostly drive outputs lead less at FF than the
  others' 5% (3% in top-147 and top-149, 1% in top-150), which moves the
  balance of those registers toward their output side.

Sign-off reads hold 10 to 15 ps worse than the flow on paths from the
input units, which leave the trunk early, to units behind a riser (the
configuration skid into the decoder's request registers, ``data_stage``
into ``g_lane_wr``, the egress counters), because its extraction prices the
long trunk wires slower (top-136: 17 ps later at FF on the top's mean, 8 ps
later on the gated input units). The routed repair therefore aims at 10 ps
of hold (commit 46d4905). Without the buffer at the table's pin the table
came 19 ps before the lanes, over the tap spread's 15 ps (top-146, top-147),
so top-149 keeps it. Five rounds of routed repair (top-148) gave top-145's
result again, since each round that mended hold lost more setup and was
undone.

Flow (final report), ``signoff run ... --only slack`` and the clock report:

=======  ==============  ============  ============  ======  ======  =====
run      flow setup /    sign-off      sign-off      hold    tap     skew
         hold (ps)       setup SS      hold FF       cells   spread  in top
=======  ==============  ============  ============  ======  ======  =====
top-136  -83.5 / +4.9    -69.6 (439)   -10.5 (285)   13.05%  2.2     40.9
top-138  -74.8 / +4.4    -68.2 (412)   -11.8 (280)   13.15%  3.8     43.7
top-139  -191.7 / +0.8   -70.7 (193)   -8.6 (115)    13.40%  10.0    76.3
top-140  -164.0 / -0.9   -94.5 (162)   -14.2 (125)   12.83%  10.0    136.6
top-141  -36.7 / -21.0   -34.3 (413)   -31.8 (489)   13.72%
top-142  -55.7 / -25.5   -64.3 (49)    -15.7 (436)   13.89%
top-143  -29.2 / -3.9    -35.9 (39)    -15.7 (506)   15.43%  8.5     34.0
top-144  -30.6 / -4.4    -40.3 (73)    -15.4 (54)    18.53%
top-145  -24.3 / -3.0    -29.7 (28)    -8.8 (147)    17.28%
top-146  -18.3 / -6.1                                17.00%  19.0    23.9
top-147  -15.8 / -1.7    -16.8 (130)   -10.2 (230)   17.17%
top-149  -27.5 / -4.4    -27.1 (122)   -7.5 (83)     17.16%  4.8     26.0
top-150  -34.0 / -3.2    -34.3 (148)   -7.6 (61)     16.75%  5.1     39.1
=======  ==============  ============  ============  ======  ======  =====

Top-139 and top-140 also missed output setup in sign-off (-66.9 and -45.8
ps) and the clock report's limits (insertion 660.3 and 716.1 ps against
650, skew in the top 76.3 and 136.6 against 60); later trials passed both.
The hold cells are the flow's final share; ``make targets``, which counts
every hold-class cell, reads 19.32% on top-149 and 18.93% on top-150
(15.15% on top-136). Top-146 and top-148 were not signed off, and the
clock report was not read on top-141, top-142, top-144, top-145, top-147
and top-148 (top-147 has the trunk of top-146).

Top-149's clocks check (``signoff run ... --only slack,clocks``) failed
one item: the egress control and output select registers of lane 1 stood
44.5 ps ahead of the mean at FF, 12 of 10,069 port registers over the 37 ps
allowed. The router's timer on the SPEF that sign-off had extracted read the
same (44.4 ps, the same 12 registers), and that reading is what top-150 was
judged by before its whole run. Their unit's chain of
16 SLVT buffers read about 24 ps faster at FF in sign-off's extraction than
in the router's, so the trim, which aims on the router's, left it too far
ahead. Top-150 gives such units a lead of 1%, and the same reading puts its
worst port register 35.0 ps from the mean, at a cost of 7.2 ps of sign-off
setup.

Whole run of top-150
--------------------

``signoff run signoff/capstan_encap.toml --record -j 8`` on top-150 (commit
4611804, the layout of 742dde3), with lane-33 and table-31, took 6,836 s
and reached every check::

    SIGNOFF OPEN capstan_encap (not signed off): 28 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

* ``clocks`` passes (10 of 10), the port skew at FF among them. ``routing``
  (6 of 6), ``drc``, ``lvs``, ``gatesim`` (24 of 24), ``mutants`` and
  ``levels`` pass; ``ir`` reads 1.40% on VDD and 1.19% on VSS.
* ``slack`` is open on its listed rows::

      fail setup/func/SS: -0.034338 ns, u_cfg_decoder.request_opcode[2] to
      reply_data[50]; 148 of 32362 endpoints miss
      fail hold/func/FF: -0.007577 ns, g_ingress[0].g_config.u_skid.out_data[45]
      to u_cfg_decoder.request_first_mac[45]; 61 of 32362 endpoints miss

The own checks on the same layout: verify (four-state run, equivalence of
every level, scan shift), floorplan-check, clock-report and ``make handoff``
(handoff-5) pass; targets fail on the top's hold cells (18.93%) and flat
timing on setup (-30.7 ps, 456 ends), the table into lanes 0 and 1
(-17.8 ps) and hold at FF (-3.1 ps, 3 ends), each listed.

Top-127 read the best setup, but the lead of 7% spread the top's registers
over 68.6 ps against the 60 ps allowed within a level. Not run or not
checked: sign-off on top-118, top-120 to top-122, top-124 to top-126,
top-130 and top-137, and the clocks check on every trial; the nets above M7
were counted in the DEFs of top-119, top-120, top-123, top-127 to top-129
and top-131 to top-136 and top-138, and none was found.

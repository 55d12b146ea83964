Table closure at the routed stage
=================================

Runs closure-1 to closure-10 take the table through ``make table`` (four
threads) on the RTL of table-10, starting from the scripts of commit ae57218,
which run closure-0 rebuilds. They aim at the routed setup misses on the
response outputs and at the minimum period of the table's timing view. That
was 771.1 ps at SS against the 740 ps clock, and the top's sign-off failed
``min_period`` on ``u_table/clk`` with it.

Cause
-----

The placer left the response registers up to 120 um above their pins, which
stand at y = 2 to 89 on the west edge. The worst of replica 1's registers sat
in the west channel at y = 147 to 159 for pins at y = 31 to 35, so their
outputs crossed more than 100 um of wire::

    rsp_action[187]  pin y 34.8  slack -50.6 ps  register at (4.9, 158.8)
    rsp_action[162]  pin y 31.1  slack -48.7 ps  register at (2.2, 152.8)

The same pull stretched the correction logic between the bank-select and the
response registers, which set the view's minimum period. In closure-0 the
worst of these paths, read in a session of the SS view, ran from
``select_word[23]`` of replica 0 (an x1 flop driving 10.5 fF, 117 ps to its
output) through the decoder to an AO332x1 that drove 9 fF of wire to
``rsp_action[3]``, and missed by 31.0 ps. The SRAMs' own figure (157 ps)
plays no part.

The final stage's report also read the port budgets against a stale
reference register. Its constraints come from the tree stage, where the
register nearest the mean arrival was ``write_data[65]`` on estimated wires,
about 8 ps before the routed mean. On closure-1's layout the final report
read -49.4 ps on the outputs, and a session that reads the constraints after
the parasitics, as sign-off does, read -34.7 ps.

Both bus ports have narrow windows because of the 5% derates, which act on
the whole latency of the register and of the reference. In closure-4's final
timing the setup budget at SS leaves an output 150.8 ps from its register's
clock pin to the pin (``rsp_action[467]``), and the 35 ps hold promise asks
for at least 61.6 ps at FF (``rsp_action[294]``). A register, an inverter and a
buffer are more than twice as slow at SS as at FF, so the window is almost
closed, and the routed repair can only trade one side for the other. On the
lookup inputs sign-off asks for 53.6 ps of data at FF and leaves 124.7 ps at
SS. The path to ``lookup_index[0][7]`` carries an HB3xp67, an HB1xp67 and a
BUFx2 from hold repair, 143 ps at SS. The lookup registers sit on ungated
branches whose leaf wires are long, and a wire keeps its delay at the fast
corner. So at FF they are clocked 26 ps after the reference, which is a
gated register, while at SS they stand level with it (arrivals before the
derates)::

    lookup_index[0][1]  FF  clock 159.6 ps  reference 133.6 ps
    lookup_index[0][7]  SS  clock 237.3 ps  reference 238.3 ps

Fixes
-----

* Each lane's response registers go into an inclusive region at the height
  of its pins (the pin span and 6 um), in the channel west of that lane's own
  replica column (``flow/scripts/tunnel_table_regions.tcl``, run after macro
  placement, so that the boxes are taken from the placed SRAM columns). The
  output wires then cross the SRAM columns straight on M6, and the decoder
  stays beside its registers. Lane 0's lookup registers share its band in the
  west channel, and the other lanes' stand above it.
* The table's tree is bounded at 20 ps of skew, against the 40 ps that the
  lane keeps. That closed the decoder paths and brought the view's minimum
  period to 727.2 ps.
* The final report reads the constraints again after the parasitics of both
  corners, so that its port budgets count from the routed mean.

The pins, the SRAM columns and the outline are unchanged, so the top's
floorplan and its reading of the table's LEF keep their pins.

Tried and dropped
-----------------

* closure-2 put each replica's 128 bank-select registers into its response
  band as well. Global routing then reported horizontal congestion (29 wires
  on edges of 22 tracks) and read -293.0 ps.
* closure-5 and closure-6 kept the lookup registers in boxes 4 and 2 um wide
  at their request pins. In closure-5 they were clocked within 2 ps of the
  mean at both corners, but the tree came out 18 and 37 ps deeper than in
  closure-4, and the final slack fell to -69.4 and -63.0 ps.
* closure-7 built the tree without regard to the data paths. The final slack
  was -37.9 ps with hold met (+0.8 ps), but the tree stood 46 ps deeper,
  TNS grew to -7.06 ns, and the final timing read -31.5 ps on the lookup
  inputs.
* closure-8 raised the tree's slew aim from 55 to 70 ps, which made the tree
  deeper, not shallower (-52.7 ps).
* closure-9 barred the HB hold cells, so that hold repair used buffers with a
  lower ratio between the corners. In the final timing the lookup inputs
  improved from -26.0 to -13.4 ps, but the outputs fell to -59.4 ps.
* closure-10 put all 44 lookup registers into one box 12 um high above lane
  0's band, midway between the request pins of lanes 0 and 3. They were then
  clocked 4 to 6 ps after the mean at both corners, and the final timing read
  -22.6 ps on 14 lookup inputs with hold nearly met (-0.4 ps). But the
  outputs of lanes 2 and 3 fell to -48.0 ps and the view's minimum period
  rose to 747.3 ps.

The tree's depth moved by up to 46 ps between runs that differ only in
regions or settings, which the derates turn into up to 5 ps of each port
window.

Results
-------

Flow figures are from ``summary_final.rpt`` (setup at SS, hold the worse of
SS and FF, in ps; TNS in ns), and the view's minimum period from the SS
timing view (period). Closure-0 and closure-1 were read with the final
report before its fix.

==========  ====================  ======  =======  =====  ======  ======
run         change                WNS     TNS      hold   cells   period
==========  ====================  ======  =======  =====  ======  ======
closure-0   (before)              -47.7   -12.76   +0.6   9,780   771.1
closure-1   regions, lane 0 wide  -49.4   -16.97   -2.3   9,238   --
closure-2   select registers too  -245.3  -128.7   -10.4  11,908  --
closure-3   lane 0 band           -35.8   -5.54    +4.6   10,074  --
closure-4   skew bound 20 ps      -38.2   -4.08    -5.2   11,299  727.2
closure-5   lookup boxes, 4 um    -69.4   -24.32   +5.5   9,651   --
closure-6   lookup boxes, 2 um    -63.0   -15.98   +3.0   9,736   --
closure-7   tree without timing   -37.9   -7.06    +0.8   10,308  --
closure-8   slew aim 70 ps        -52.7   -6.31    +2.3   --      --
closure-9   no HB cells           -59.4   -13.15   +1.5   9,900   752.7
closure-10  one lookup box        -48.0   -10.10   -0.4   9,918   747.3
==========  ====================  ======  =======  =====  ======  ======

Closure-4 is the committed state. At placement it read -14.4 ps
(closure-0 -38.7), after the tree -48.3 ps (closure-0 -70.8) and after
global routing -31.6 ps (closure-0 -63.0). Its hold cells are 3.24% of the
cell area (closure-0 4.03%), SLVT 0.6% of the cells, utilization 62.1%
with taps, the router left no violation, and the cell area grew from 1,311
to 1,514 um\ :sup:`2` with the repair's buffers. The views give a minimum
period of 727.2 ps at SS, 541.3 ps at TT and 479.7 ps at FF.
On closure-4, ``make targets-table``, ``make equiv-table`` and ``make
scan-shift-table`` pass. The target check counts every HB cell, port buffers
included, and reads 6.26% of the cell area against under 7%::

    PASS  hold_buffers   6.26% of cell area (1561 cells, 94.7 of 1513.9 um2;
          hold repair's own cells 3.24%), under 7%

Sign-off (``--only slack,electrical``) on closure-0, closure-1 and
closure-4, in ps with the failing ends. Electrical passes on all three.

=========  ================  ================  ============
run        setup             output setup      hold
=========  ================  ================  ============
closure-0  -30.2 (69 ends)   -21.4 (139 ends)  +2.1
closure-1  -14.2 (100 ends)  -14.3 (100 ends)  -0.1 (1 end)
closure-4  -26.3 (44 ends)   -12.9 (47 ends)   -5.8 (5 ends)
=========  ================  ================  ============

In closure-0 the setup ends were 42 lookup registers (-30.2 ps), 7 response
registers behind the decoder (-18.3 ps) and 20 write registers (-6.3 ps).
The outputs of lanes 0, 1 and 3 missed by up to 21.4, 21.2 and 10.9 ps.
Closure-4 reads::

    fail setup/func/SS: -0.026342 ns (at least 0), req_index[7] to
      lookup_index[0][7]$_DFF_P_/D; 44 of 4629 endpoints miss
    fail output_setup/func/SS: -0.012901 ns (at least 0),
      g_replica[1].u_replica.rsp_action[100]$_DFF_P_/QN to rsp_action[220];
      47 of 498 endpoints miss
    fail hold/func/FF: -0.005831 ns (at least 0), req_index[1] to
      lookup_index[0][1]$_DFF_P_/D; 5 of 4629 endpoints miss

Its 44 setup ends are 42 lookup registers (lane 0 worst at -26.3 ps),
``write_request`` from ``cfg_wr_valid`` (-12.1 ps) and ``write_data[124]``
(-1.2 ps). Of the 47 outputs, 31 are lane 1's (-12.9 ps), 9 lane 2's, 5 lane
0's and 2 lane 3's. The hold ends are four lane 0 lookup registers and
``write_data[127]`` (-0.7 ps), where closure-0 passed. No response
register misses any more.

Open
----

* The lookup inputs miss setup by up to 26.3 ps, and four of lane 0's miss
  hold at FF by up to 5.8 ps, which closure-0 met. Their registers need to be
  clocked no later than the mean at FF. A short leaf for them did that in
  closure-5 and closure-10 but cost the outputs or the rest of the tree, so
  the next step is to keep their leaf short without moving the response
  side.
* ``cfg_wr_valid`` to ``write_request`` misses by 12.1 ps.
* The response outputs of lane 1 miss by up to 12.9 ps at sign-off. Their
  registers stand 3 to 9 ps after the mean at SS.
* The flow's final report reads -38.2 ps on lane 1's outputs, where sign-off
  reads -12.9 ps, and -5.2 ps of hold on the lookup inputs, where sign-off
  reads -5.8 ps.

Not checked
-----------

* The lane was not rebuilt. Its floorplan stamp changes with
  ``pin_rows.tcl``, which now also holds ``lane_bits``, and its tree stamp
  now holds the tree's settings, so ``make lane`` runs those stages again.
* The top was not rebuilt on the new table views, and flat timing was not
  run.
* Sign-off ran slack and electrical only, so the clock check, which holds
  port registers near the mean, was not run on these layouts.

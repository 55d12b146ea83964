Lane closure at the routed stage
================================

Runs close-1 to close-3 take the lane from the frozen RTL through ``make lane
THREADS=4`` and aim at the share of hold cells and at the routed slack. The
starting point is the main branch at commit ae57218, built in the same
session (run close-0). Sign-off rows are ``signoff run
signoff/encap_lane.toml --only slack,electrical -j 4``.

Where the hold cells were
-------------------------

We traced every hold cell of close-0's routed netlist (hold repair's cells
and every HB cell) forward through buffers to the pin it serves, and did the
same on the routed netlist of close-3. Shift paths took most of close-0's:

=====================  =======  =======  =======  =======
served pin             close-0  close-0  close-3  close-3
                       cells    um2      cells    um2
=====================  =======  =======  =======  =======
scan input (SI)        10,456   622.0    558      37.8
data input (D)         3,858    259.4    4,711    312.5
logic and SRAM inputs  2,014    134.0    2,021    130.8
all                    16,328   1,015.5  7,290    481.1
=====================  =======  =======  =======  =======

On the scan inputs the template body store took 4,469 cells, the checksum
skid 1,274 and the egress FIFO 999. On the data inputs the ingress skid took
2,286 cells behind the 40 ps input hold margin (2,707 in close-3), and the
response and write registers of the bus inputs 651 (463 in close-3).

To find the cause we built the tree again on close-0's placement and read
hold before any repair, step by step along the chains:

==================================  ======  ================  ============
shift step                          steps   under 5 ps hold   deficit ps
==================================  ======  ================  ============
between two clock gates' branches   12,286  4,294             18,181
same gate, different leaf buffer    1,588   5                 6
same leaf buffer                    5,229   0                 0
==================================  ======  ================  ============

The lane has 47 clock gates, and the tree reaches them about 175 to 230 ps
before the registers, so two neighbours behind different gates share only
the trunk above the gates. The 5% derates then act on the rest of both
branches, and a flop-to-flop shift path with no logic misses hold by a few
ps. The chains were cut into strips about 1 um wide by x, and the bit-sliced
FIFOs put the same bit of ten gated entries side by side, so two steps in
three crossed a gate.

Fix: chains by clock gate
-------------------------

``flow/scripts/scan_stitch.tcl`` takes ``SCAN_ORDER = clock_gate``, which
the lane sets in ``flow/encap_lane/place.mk``. Each gate's flops are chained
nearest first, the gates are visited from the scan inputs' side toward the
outputs', and the one sequence is cut into the 93 chains of 205 or 206
flops. Each chain starts and ends at a flop next to its ports, because the
scan ports keep half the period inside the partition: a first trial that
ended chains anywhere missed setup by 73 ps after the tree on paths from
the last flop to ``scan_out``. The table and the top keep their strips.

After the tree, 226 shift steps cross a gate (and 93 start from a port),
and the tree stage ends with 3,700 hold cells where it had 11,905.
The chains' wire grew, and the routed length went from 754 to 808 mm, with
no router violation. The scan shift simulation passes on the routed netlist
(``make scan-shift-lane``: 93 chains shifted for 420 cycles).

Bus inputs
----------

After close-1 every miss that is left is on the bus inputs (``tbl_rsp_*``,
``cfg_wr_*``, ``cfg_hold``). Their minimum input delay is 0 and their
maximum leaves a quarter of the period (185 ps), both counted from the
register nearest the mean arrival, with the whole latency of both clock
paths derated and no common path credited. At SS the derates alone take
about 30 ps of the setup budget, and at FF a bus input needs about 32 ps of
data delay for hold. With the register on the mean that leaves about
30 ps to spare after the hold cells, whose delay is about 2.2 times larger
at SS than at FF.

The registers were not on the mean. In close-1 the response registers hang
on their gate (``u_lookup.u_response_gate``) through ``clkbuf_leaf_9_clk``,
a BUFx4 at the end of about 90 um of bare wire from the trunk, and the write
registers likewise. That wire's delay is about the same at both corners,
while the other branches are mostly cells, so against the reference the
response registers stand about 20 ps early at SS and 10 to 15 ps late at FF
(routed, ``tbl_rsp_action[60]``)::

    reference (window_row[415])  SS late 298.1   FF early 154.5 ps
    response_action[60]          SS early 247.3  FF late  184.6 ps

Setup loses the early arrival at SS, and the hold cells that make up for the
late arrival at FF cost about twice their FF delay in setup. Cell delay
added to these branches does not help, because the hold cells it then needs
cost as much setup as it gives. Delay taken out of the bare wire does, by
about 1.2 ps of margin for each ps.

We measured each tree setting on close-1's placement before repair, as the
worst margin of setup slack over the SS delay that the hold cells need
(2.4 times each ps missing at FF), over the 243 bus endpoints:

================================================  ========  ==========  =============
tree setting                                      worst ps  ends short  latency SS ps
================================================  ========  ==========  =============
slew aim 55 ps (close-1)                          -29.2     240         277 to 302
slew aim 55 ps, tree cells at most 40 um apart    -28.1     240         328 to 351
slew aim 55 ps, tree cells at most 20 um apart    -56.7     243         413 to 426
slew aim 30 ps                                    -34.8     240         280 to 303
slew aim 40 ps (close-3)                          -10.8     187         292 to 313
slew aim 40 ps, no data paths seen (close-2)      -5.2      75          320 to 337
================================================  ========  ==========  =============

At a 40 ps aim the bus gates' branches are buffered where close-1 had the
bare wire (``clkbuf_leaf_14_clk``, 35 ps at SS), which no other setting did
without making the whole tree deeper. Both 40 ps settings went through
routing and sign-off. Close-2 gains a little more, but its tree is 36 ps
deeper at SS (352 against 316 ps routed) and it leaves more hold ends, so
close-3  is kept. It sets ``LAYOUT_FLOW_ARGS_encap_lane`` in
``tools/tools.mk``, and the Makefile now takes a level's own layout options
and rebuilds the tree when they change.

The 40 ps input hold margin of the ingress ports stays. The routed top of
run top-22 keeps only +5.5 ps of hold at FF from the top to the lane, on
``u_lane2/u_ingress.out_data[355]`` (``targets.rst``), with that margin
already padded into the lane, so flat timing shows the top needs it.

Results
-------

Flow figures in ps, setup at SS, hold the worse of SS and FF. Hold cells are
hold repair's own cells as a share of cell area (``summary_*.rpt``), and the
target check counts these and every HB cell (``make targets-lane``).

=======  ===========  =======  =======  ======  ======  =========  ======
run      stage        WNS      TNS      hold    hold    target     cells
                                                cells   check
=======  ===========  =======  =======  ======  ======  =========  ======
close-0  clock tree   -25.4    -4,674   -14.6   6.46%   --         71,529
close-0  final        -35.2    -6,481   -10.0   8.04%   8.47%      75,090
close-1  clock tree   -21.1    -2,350   -12.2   2.50%   --         63,939
close-1  final        -21.6    -2,056   -15.3   3.73%   4.22%      66,441
close-2  final        -6.4     -63      -12.4   3.53%   3.96%      66,552
close-3  clock tree   -11.1    -419     -12.0   2.19%   --         63,502
close-3  final        -16.4    -1,010   -5.0    3.64%   4.18%      66,910
=======  ===========  =======  =======  ======  ======  =========  ======

Close-0's target figure is the union traced above (1,015.5 of 11,994.3 um2),
read by the same rule as the check.

Sign-off, worst slack in ps with the failing ends:

=======  ==============  ==============  ==============  ==============
run      setup SS        hold SS         hold TT         hold FF
=======  ==============  ==============  ==============  ==============
close-1  -24.3 (212)     -0.2 (2)        -9.6 (25)       -15.2 (85)
close-2  -17.0 (35)      -5.6 (20)       -4.9 (37)       -7.2 (161)
close-3  -12.9 (94)      -2.6 (2)        -4.8 (27)       -9.4 (132)
=======  ==============  ==============  ==============  ==============

Electrical passes in all three. Every failing end is a bus input, in both
modes::

    fail setup/func/SS: -0.012877 ns (at least 0), tbl_rsp_action[47] to
      u_lookup.response_action[47]$_DFF_P_/D; 94 of 39060 endpoints miss
    fail hold/func/FF: -0.009354 ns (at least 0), tbl_rsp_action[65] to
      u_lookup.response_action[65]$_DFF_P_/D; 132 of 39060 endpoints miss

Open
----

* Setup and hold of the bus inputs. In close-3 the response registers still
  clock about 16 ps early at SS against the reference. On the routed close-3
  (one session at both corners), 118 of the 243 bus ends would meet both
  with their hold cells shared out anew, and the other 125 fall short by up
  to 9.7 ps of SS delay. Closing them needs their clock to track the mean at
  both corners, or a bus budget that the top's wires allow, which the plan
  does not give today. Close-3 with more rounds of the routed repair gave
  the same figures, because its second and third rounds were undone.
* The close-0 sign-off was not run in this session. Close-0's flow figures
  equal run ci-4's.
* Flat timing was not run on the new lane, and the table and the top were
  not rebuilt.


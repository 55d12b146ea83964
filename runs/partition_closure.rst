Partition timing at the bus ports
=================================

Runs part-1 to part-4 take the lane and the table from the RTL of lane-10 and
table-10 through ``make lane`` and ``make table`` (four threads each). They
aim at the setup and hold misses on the buses between lanes, table and top,
which keep a quarter of the period inside each partition, and at the lane's
share of hold cells.

Cause
-----

Port budgets count from a reference register whose clock arrives at the
mean, and the derates (5% early and late on cells and nets) act on the whole
latency of both clock paths, with no common path credited between them. In
lane-10 the lane's tree had a mean latency of 386 ps at SS and 215 ps at FF
(midway between early and late). The response registers sat within 9 ps of
that mean, but their own early and late arrivals spread by 59 ps at SS and
31 ps at FF::

    u_lookup.response_action[10]   SS 349.5:409.3   FF 194.7:226.1 ps
    mean of the lane's registers   SS 386.2         FF 214.7 ps

The reference register's late arrival at SS (426.8 ps) therefore stood 77 ps
after the response register's early arrival, and at FF the register's late
arrival stood 23 ps after the reference's early one. Inside a quarter period
(185 ps) that left 56 ps at SS from the pin to the register, input buffer
included, while hold at FF asked for about 38 ps of data delay with a minimum
input delay of 0. Hold repair put three or four cells on each of these inputs
(about 60 to 90 ps at SS), so setup missed. Some response registers also lay
87 um from their pins, beside the SRAM columns (y up to 95 um, pins at 4 to
51 um).

In the table the response registers launch 50 to 60 ps after the reference
at SS for the same reason, and each crosses the replica's SRAM column to the
west edge, where all four lanes' response pins stand. The worst path of
table-10 had 62 ps of wire to its pin after a BUFx12f.

The lane's hold cells do not sit mainly on the bus registers. Traced to
their registers in lane-10's netlist, 4,804 of the 17,302 drive the template
body store, 3,052 the ingress skid and 1,756 the checksum skid. Only 591 sit
on the response and write registers. The gated branches are balanced by the
tree builder to 10 ps of skew by its own count, but the timer puts the
registers 73 ps apart with derates, and hold repair fills that in at every
stage (12,319 hold cells after the tree, 15,134 after global routing and
17,302 after the routed repair).

Fixes
-----

* Bus port registers go into inclusive regions beside their pins
  (``flow/scripts/port_regions.tcl``, called from
  ``flow/scripts/encap_lane_regions.tcl`` after the scan flops are swapped).
  The registers are found from the ports through the timing graph, so the
  regions follow the RTL. The lane's lookup region holds 116 registers in
  the east strip under the SRAM columns, its write region 140 above them.
* The hold budget of the response and write buses is split between the two
  ends, as written in the plan (port budgets). The table's response outputs
  promise to hold 25 ps past the mean arrival, which they did by 38 ps in
  table-10 without any hold cell, and the lane's response inputs take 25 ps
  as their minimum delay. The top's write bus is credited the same 25 ps at
  both partitions. The quarter share stays, because flat timing shows the
  top's wire over its part (below).
* Part-4 raised the response bus's credit to 35 ps at both ends, since the
  table's response outputs kept 20 ps of hold slack at FF with 25 ps.
* The lane's hold margin for repair before routing went from 10 to 5 ps. It
  changed the count of hold cells by less than 1%.

In the table the same regions failed. Part-1 put 536 registers into the
strip west of replica 0's SRAM column, and global routing stopped with
congestion (GRT-0116), 1,844 nets crossing an edge that has 1,229 tracks.
Part-2 took the region up to 188 um, which routed globally but left -360 ps
after global routing, because the replicas' decoders now reach across up to
three SRAM columns. The table keeps no region (part-3).

Results
-------

Flow figures (``summary_final.rpt``), setup at SS, hold the worse of SS and
FF, in ps. Hold cells are the flow's count of hold repair's cells, as a share
of cell area. The target check counts these and every HB cell.

=========  ======  ================  =======  =======  ======  ==========  ======
run        level   change            WNS      TNS      hold    hold cells  cells
=========  ======  ================  =======  =======  ======  ==========  ======
lane-10    lane    (before)          -37.9    -12,019  -9.4    8.73%       77,078
part-1     lane    regions, credit   -8.5     -1,539   +7.3    9.06%       77,375
table-10   table   (before)          -66.4    -19,126  -0.8    2.94%       9,476
part-1     table   regions, credit   --       --       --      --          --
part-2     table   wider region      -360.2   --       -10.6   3.3%        10,105
part-3     table   credit only       -61.2    -16,402  +6.2    3.25%       9,595
part-4     lane    credit 35         -8.7     -2,222   +5.7    8.95%       77,150
part-4     table   credit 35         -37.7    -5,411   +3.6    2.60%       9,383
=========  ======  ================  =======  =======  ======  ==========  ======

Part-1 of the table stopped at global routing. Part-2's row is its global
route, and the run was stopped there. Part-1 of the lane was at +17.7 ps after
placement, -13.5 ps after the tree, -20.9 ps after global routing and +0.4 ps
after the routed repair. Its tree came out 37 ps shallower (mean 349.0 ps at
SS, 194.7 ps at FF), and the response registers now lie between 16 and 53 um
from the die's bottom edge, beside their pins.

The lane's target check (``make targets-lane``) fails on hold cells::

    FAIL  hold_buffers   9.45% of cell area (18588 cells, 1144.5 of 12105.0 um2;
          hold repair's own cells 9.06%), under 7%

Part-4 reads 9.39% (hold repair's own cells 8.95%). The table's passes
(part-4: 4.16%, hold repair's own cells 2.60%).

The 35 ps credit did not help the lane. Part-4's worst ends are now the
ingress inputs as much as the response registers, each with four or five
hold cells (``ing_data[206]`` to ``u_ingress.out_data[206]``, -8.7 ps). Those
inputs keep the 40 ps hold margin of the half-period ports, and 3,052 of the
lane's hold cells sit on the ingress skid behind them.

Sign-off of part-1 (lane)
-------------------------

``signoff run signoff/encap_lane.toml --only slack,electrical,clocks --out
build/so_lane -j 6`` on part-1 took 440 s for slack. Electrical passes, hold
passes at every corner, and setup at SS misses by 9.6 ps on the response
registers, which still carry three hold cells each::

    fail setup/func/SS: -0.009637 ns (at least 0), tbl_rsp_action[35] to
      u_lookup.response_action[35]$_DFF_P_/D; 185 of 39060 endpoints miss
    fail pending/hold/*: nothing fails under the pending row
      encap_lane:slack:hold/*: remove the row

In part-1 the response register's late arrival at FF stands 43 ps after the
reference's early one (lane-10: 23 ps), so with the 25 ps credit hold still
asked for about 31 ps of data delay there.

Flat timing
-----------

``make flat-timing`` before (lane-10, table-10) and after (lane part-1,
table part-3), with the top placed from the same RTL and its clock ideal.
Slacks in ps, ``func`` mode.

=========================  ==========  ==========  ==========  ==========
group                      setup SS    setup SS    hold FF     hold FF
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
lane to top                +72.8       +53.4       +23.3       +30.5
lane to table              -144.1      -63.7       +160.5      +150.3
table to lane              +130.9      +146.0      -27.1       -9.9
top to lane                -28.7       -2.7        +58.5       +53.9
top to table               -277.5      -89.7       +262.3      +151.8
=========================  ==========  ==========  ==========  ==========

The flat session gives every partition's clock pin the clock at the same
time, and the table's own tree is far shallower than the lane's (mean
register arrival 338.8 against 197.9 ps at SS, 192.8 against 116.1 ps at FF,
after). So the table launches 77 ps early at FF and captures 141 ps early at
SS, and that decides the table's groups: table to lane hold (7 ends, replica
3 into lane 3 across their channel, the table's register clocked at 112.9 ps
and the lane's at 211.8 ps) and lane to table and top to table setup. The
plan balances the partitions' mean arrivals in the top's tree, which the
placed top does not have yet. The top's wire from the table to lane 1 is
449 ps at SS (five BUFx2 repeaters), over the 370 ps that the two quarter
shares leave, so no larger bus share can be taken from the top.

Sign-off of part-4
------------------

Lane, ``--only slack,electrical --out build/so_lane4 -j 6`` (500 s)::

    fail setup/func/SS: -0.006415 ns (at least 0), tbl_rsp_action[58] to
      u_lookup.response_action[58]$_DFF_P_/D; 144 of 39060 endpoints miss
    figures: period_ns=0.74 setup_slack_ns=-0.006415 hold_slack_ns=0.002195

Electrical passes, and the pending hold row no longer matches anything.

Table, ``--only slack,electrical,clocks --out build/so_table -j 3``.
Electrical and clocks pass, and slack is open::

    fail output_setup/func/SS: -0.0188 ns (at least 0),
      g_replica[1].u_replica.rsp_action[42]$_DFF_P_/QN to rsp_action[162];
      176 of 498 endpoints miss
    fail setup/func/SS: -0.009128 ns (at least 0), req_index[6] to
      lookup_index[0][6]$_DFF_P_/D; 5 of 4629 endpoints miss
    figures: period_ns=0.74 setup_slack_ns=-0.0188 hold_slack_ns=0.000885

The worst response output still crosses from replica 1 to the west edge, with
72 ps in its output buffer and wire.

Not checked
-----------

* Flat timing of part-4 (the flat table above is of lane part-1 and table
  part-3).
* The lane's clock check on part-1 was stopped unfinished after 25 minutes,
  and part-4's sign-off ran slack and electrical only.
* The regions' script is not among the floorplan stage's stamped scripts in
  the Makefile, so a change to it alone does not rebuild the floorplan.

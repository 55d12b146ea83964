Whole sign-off run of the top
=============================

Run top-22 is ``signoff run signoff/capstan_encap.toml --record -j 6`` on the
routed top of the main build (commit 83fc395's flow on the frozen RTL, with
the partitions of lane-10 and table-10 as macros). It is the first whole run
of the top and was started however dirty the layout was.

Results
-------

::

    PASS  lock, size, design, placement, grid, bench, electrical, corners,
          coverage, macros, routing, mutants, lvs
    ERROR rtl, structure, crossings, equiv, power, ir   0 of 1 items passed
          yosys exited with 1: layout/final.v:164383: ERROR: Cannot add cell
          `\clock_branch_u_lane0' because a signal with the same name was
          already created
    ERROR gatesim      12 of 13 items passed (final netlist, same error)
    FAIL  parasitics   29 of 82581 loaded nets have no or partial parasitics:
          clock_branch_u_lane0, clock_branch_u_lane0_1, ... and 24 more
    FAIL  slack        30 of 36 items passed
          setup/func/SS: -0.23712 ns, addr_stage[8] to table_wr_index[8];
                         395 of 31425 endpoints miss, by 19.55 ns in all
          min_period/func/SS: -0.024025 ns, u_table/clk
          hold/func/FF: -0.025456 ns, u_reply_merge.u_queue.spare_data[241]
                        to reply_second_mac[40]/SI; 206 of 31425 endpoints
          hold/func/TT: -0.005866 ns, 7 endpoints (shift mode the same)

Cause and fix
-------------

* The H-tree script named each trunk net after the cell that drives it. The
  layout database keeps cells and nets apart, but the netlist reader of the
  sign-off command keeps both in one name space, so every check that reads
  the routed netlist stopped, and the extraction lost the 29 trunk nets. The
  nets now take an ``_out`` suffix (commit 9b911c1). The checks were not run
  again on a renamed layout in this session.
* Setup and hold follow from the top's clock tree (``make clock-report``):
  the top's registers stand 413 ps below the taps with 195 ps of skew among
  them, against 38 ps within each partition. The worst setup path runs from
  the decoder's address stage in the north strip to the table's write index
  register at the table's end of the strip.
* The table's view asks 764 ps of minimum period (table-10's routed layout).

Not finished
------------

``constrained``, ``clocks`` and ``exceptions`` ended in ERROR: the timing
audit at SS had not finished after 60 minutes (patience 3). Its log is full
of SPEF pins that the netlist lacks (``clock_branch_u_table_1:74 not
found``), the same name clash, which may be what kept it running; that was
not checked. The DRC had not ended when the session's time ran out, so this
run has no verdict line. It took 1 hour 40 minutes up to that point.

Second whole run, on top-28
---------------------------

``signoff run signoff/capstan_encap.toml --record -j 6`` on the routed top
of commit 14f2450 (run top-28, with the partitions of lane-13 and table-14
as macros), with ``patience = 5``. The trunk's renamed nets cleared the
check that had stopped on them in top-22: rtl, structure, equiv, power,
ir, gatesim and parasitics pass, and the table's
view no longer asks more than the clock (min_period passes). Those checks
still show as failed in this run, because their rows stood in
``signoff/pending`` while nothing failed under them::

    fail pending/*: nothing fails under the pending row
         capstan_encap:structure: remove the row

The timing audit, which had not finished in 60 minutes in top-22, took 75
minutes (constrained, exceptions and sdc pass; clocks is open), and the
whole run 2 hours 25 minutes on six threads. Its verdict::

    SIGNOFF FAIL capstan_encap (not signed off): 15 passed; failed: gatesim,
      equiv, rtl, structure, power, ir, parasitics, slack, constrained,
      exceptions, levels; open: crossings, drc, clocks

Of the failed checks only slack and levels failed on the design; the rest
failed on their stale pending rows alone, which are removed since. The
misses::

    FAIL  slack
      fail setup/func/SS: -0.10376 ns, u_table/rsp_action[58] to
           u_lane0/tbl_rsp_action[58]; 4152 of 31425 endpoints miss
      fail hold/func/FF: -0.049624 ns, ing_valid[3] to g_ingress[3].
           u_ingress_count.keep_taken[42]; 2244 of 31425 endpoints miss
           (hold at SS -27.1 ps and TT -38.2 ps, shift mode the same)
      fail output_setup/func/SS: -0.007894 ns, u_reset.port_open[1] to
           ing_ready[1]; 1 of 2316 endpoints
    OPEN  clocks
      fail port_skew/func/SS/clk: 0.14017 ns (at most 0.037),
           g_ingress[0].u_ingress_count.keep_taken[11] at 0.4929, mean
           0.6331; 1479 of 7980 port registers over

* Setup: the table's responses cross the top to lane 0 on strings of BUFx2
  from the repair (about 540 ps), fixed since in top-31 (-32.1 ps in the
  flow, runs/clock_insertion.rst).
* Hold and port skew: the counters' port registers (``keep_taken``) sit one
  or two buffers below their roots and are clocked 100 to 140 ps before the
  mean of the top's registers, so the inputs at 0 ps of minimum delay miss
  hold into them, and 1,479 port registers stand more than 37 ps from the
  mean. The top's tree of top-30 and top-31 brings the skids to the mean,
  but not those counters.

The other misses of the run:

* ``levels``: the partitions' GDS that the top takes had no whole run of
  their own. lane-11 and table-11 had judged the layouts of ae57218, and the
  top took those of 14f2450; whole runs of the partitions on the later
  layouts followed (runs/partition_signoff.rst).
* ``crossings`` (open): 378 crossings without an entry, the top's scan
  inputs that pass straight to the partitions' scan inputs
  (``scan_in[65]`` to ``u_table.scan_in[5]``), which the functional
  constraints leave untimed. Not mended in this run.
* ``drc`` (open), on 486 of the die's 2,430 windows::

      fail rule/M6.W.2: 883 of 'Max. vertical width of M6 : 640nm'
      fail rule/M7.W.2: 813 of 'Max. horizontal width of M7 : 640nm'
      fail rule/V6.S.1-2-3: 8349 of 'Min. spacing between V6 : 45nm'

  The markers stand at the columns of the top's supply via stacks from M5
  to M8 in the strips (5.4 um apart), whose M6 and M7 pads and V6 cuts the
  top's grid script draws. The partitions' own DRC passes.

The third whole run: top-51
---------------------------

top-51 is ``signoff run signoff/capstan_encap.toml --record -j 8`` at commit
ffa5a56, on the routed top of top-51 (the reply stage in its region, the
routed repair padding only ends that miss hold) and the partitions of
lane-29 and table-26, whose own whole runs passed on the same GDS. It took
90 minutes, most of them in drc::

    SIGNOFF FAIL capstan_encap (not signed off): 26 passed; failed: rtl, ir, slack

Passed since top-28: ``levels`` (both partitions' runs PASS on the GDS the
top takes), ``clocks`` (port skew among them), ``crossings`` (the scan
inputs' entry with its reason), and ``drc`` on 486 of 2,430 windows with no
class of marker beyond the stock blocks' (the grid of runs/top_drc.rst).

==========================  ==================  ==================
check                       top-28              top-51
==========================  ==================  ==================
setup, func, SS             -103.8 (4,152)      -56.5 (5,027)
hold, FF                    -49.6 (2,244)       -39.6 (7,594)
hold, SS                    -27.1               -10.9 (19)
ir, VDD / VSS               not judged          6.10% / 2.78%
levels                      FAIL                pass
clocks                      FAIL (port skew)    pass
crossings                   FAIL (378)          pass
drc                         FAIL (M6, M7, V6)   pass
rtl                         pass                error
==========================  ==================  ==================

Counts of missing ends are in parentheses.

* Slack. The worst setup path is ``egr_ready[3]`` into
  ``g_egress[3].u_skid.full``: the reference register's late arrival is
  709 ps and the port register's early one 592 ps, a gap of about 60 ps of
  derate on paths that share no clock and 55 ps of imbalance, ahead of 249
  ps of input path. The worst hold path at FF is ``ing_keep[14]`` into
  ``g_ingress[0].u_ingress_count.keep_taken[14]``, whose root took seven
  delay buffers to reach the mean at SS (runs/top_clock_corners.rst).
* ir. The command now adds each partition's own run's power at its
  instance. The worst point is at the table, 42.7 mV on VDD and 19.5 mV on
  VSS, against the top's 2% share; the top's own cells alone read 1.03% and
  0.96%. The grid into the table is the next work.
* rtl. The check stopped before comparing anything::

      error run: read_slang: these cells are in no Liberty file and no
        [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
        rtl/capstan_encap.sv:3: ERROR: syntax error, unexpected TOK_IMPORT

  The top's egress skid (commit 61b4a8a) kept its two entries in one
  unpacked array written from two gated clocks, which the RTL reader takes
  as a memory. Each entry now has its own register in its generate block
  (run top-54), with no change of function. top-54's partial run still
  stopped on two more such arrays, each lane's template write registers
  (``lane_wr_addr`` and ``lane_wr_data``, written from four gated clocks),
  which now stand in each lane's generate block too. On top-55
  ``--only rtl,equiv`` passes both (87 of 49,673 compare points rest on
  random cycles, the counters' partial sums as before), and ``--only
  design,bench`` passes on the changed RTL.
* The stale pending row of top-28's output setup failed the slack check and
  is removed.

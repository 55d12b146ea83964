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

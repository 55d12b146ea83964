Whole sign-off runs of the partitions on the frozen RTL
=======================================================

Runs lane-11 and table-11 are ``signoff run signoff/NAME.toml --record -j 6``
on the routed partitions of commit ae57218, the frozen RTL with the flow of
CI run ci-4, rebuilt with ``make lane table`` at four threads. The layouts
equal ci-4's (lane -35.2 ps, hold -10.0 ps; table -47.7 ps, hold +0.6 ps in
the flow's final stage). The lane's run took 33 minutes, the table's 17.

Results
-------

Both runs pass every check but ``slack``. The lane's verdict is FAIL, since
its hold misses had no pending row then. The table's is OPEN.

::

    SIGNOFF FAIL encap_lane (not signed off): 26 passed; failed: slack
      fail setup/func/SS: -0.03416 ns, tbl_rsp_action[45] to
           u_lookup.response_action[45]; 296 of 39060 endpoints miss
      fail hold/func/FF: -0.011864 ns, cfg_wr_data[40] to
           u_templates.write_data[40]; 215 of 39060 endpoints miss
      (hold at SS and TT, and shift mode, on the same path)

    SIGNOFF OPEN tunnel_table (not signed off): 26 passed; open: slack
      fail setup/func/SS: -0.030211 ns, req_index[3] to lookup_index[0][3];
           69 of 4629 endpoints miss
      fail output_setup/func/SS: -0.021383 ns, g_replica[0].u_replica.
           rsp_status[0] to rsp_status[0]; 139 of 498 endpoints miss

Every miss is on a bus port, whose budget leaves a quarter of the period in
the partition: the lane's response and write inputs, the table's lookup
inputs and response outputs. Equivalence, gate-level simulation (24 of 24
runs at each level), mutants, coverage, clocks, DRC, LVS and IR pass at both
levels.

What followed
-------------

The lane's scan chains now follow its clock gates and its tree aims at 40 ps
of slew (runs/lane_closure.rst), the table's response registers stand in
regions beside their pins (runs/table_closure.rst), and both partitions' trees
take LVT buffers up to one mean insertion (runs/clock_insertion.rst). Whole runs on those layouts follow below.

Runs on the layouts of lane-13 and table-14
-------------------------------------------

The same command on the partitions that commit ed2b56c builds (lane-13 and
table-14, the partitions of the top's runs top-28 to top-31)::

    SIGNOFF OPEN encap_lane (not signed off): 26 passed; open: slack
      fail setup/func/SS: -0.003486 ns, tbl_rsp_action[83] to
           u_lookup.response_action[83]; 5 of 39060 endpoints miss
      fail hold/func/FF: -0.007962 ns, cfg_wr_data[76] to
           u_templates.write_data[76]; 188 of 39060 endpoints miss
      (hold at TT -2.2 ps, shift mode the same)

    SIGNOFF OPEN tunnel_table (not signed off): 26 passed; open: slack
      fail setup/func/SS: -0.027029 ns, req_index[7] to lookup_index[0][7];
           43 of 4629 endpoints miss
      fail output_setup/func/SS: -0.014606 ns, g_replica[1].u_replica.
           rsp_action[77] to rsp_action[197]; 46 of 498 endpoints miss
      fail hold/func/FF: -0.008388 ns, req_index[5] to lookup_index[0][5];
           12 of 4629 endpoints miss (shift mode the same)

The lane's run took 32 minutes on eight threads, the table's 16. Both are
OPEN: every check passes but slack, whose misses are on the bus ports alone
and listed in ``signoff/pending``.

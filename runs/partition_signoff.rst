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
take LVT buffers up to one mean insertion (runs/clock_insertion.rst). These
layouts have not had a whole run yet.

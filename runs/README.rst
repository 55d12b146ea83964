Partition runs
==============

Each row is one run of the partition flow, ``make lane`` or ``make table`` or
one of their stages (see the Makefile), from the files that were in the tree
at the time. The records below give the cause and the outcome of the runs that
decided something.

WNS and TNS are setup slacks at the slow corner (SS, 0.63 V, 100 C), hold the
worst hold slack at the slow and fast corners. Up to placement all three are
taken with ideal clocks, 22 ps setup and 8 ps hold uncertainty and 5% derates
on cells and nets (10% on the SRAMs). A synthesis row gives the estimate of
the synthesis itself. Overflow and DRC come from global and detailed routing,
which no run has reached yet. Area is the standard-cell area without taps,
cells the standard cells without taps.

=======  ============  ==========  ======  ======  =======  ========  ===  ======  ======
run      level         stage       WNS ps  TNS ps  hold ps  overflow  DRC  area    cells
                                                                           um2
=======  ============  ==========  ======  ======  =======  ========  ===  ======  ======
table-1  tunnel_table  synthesis   +2      0       --       --        --   851     5,644
lane-1   encap_lane    synthesis   +2      0       --       --        --   8,838   52,429
table-2  tunnel_table  placement   +37.4   0       +3.8     --        --   1,095   7,660
table-3  tunnel_table  placement   +36.2   0       +2.2     --        --   1,184   8,356
table-4  tunnel_table  placement   +38.1   0       +2.6     --        --   1,171   8,071
lane-2   encap_lane    placement   +24.8   0       +5.6     --        --   10,758  58,961
lane-3   encap_lane    placement   +28.6   0       +4.2     --        --   10,732  58,542
lane-4   encap_lane    synthesis   +1      0       --       --        --   8,847   52,265
lane-4   encap_lane    placement   +37.4   0       +5.2     --        --   10,749  58,508
table-5  tunnel_table  synthesis   +2      0       --       --        --   858     5,722
table-5  tunnel_table  placement   +38.4   0       +1.7     --        --   1,180   8,392
lane-5   encap_lane    synthesis   +1      0       --       --        --   8,858   52,458
lane-5   encap_lane    placement   -12.8   -16.9   +5.4     --        --   10,743  58,525
=======  ============  ==========  ======  ======  =======  ========  ===  ======  ======

Records
-------

* ``synthesis_trial.rst``: first synthesis of the table and the lane (table-1,
  lane-1), cell and flop counts, scan chain counts, worst paths.
* ``tunnel_table_placement.rst``: the table's size, pins, SRAM columns and
  placement (table-2 with SLVT allowed in the flow, table-3 with SLVT barred,
  table-4 with the M5 straps centred, table-5 on the committed RTL with six
  scan chains), with ``tunnel_table_place.png`` of table-5.
* ``encap_lane_placement.rst``: the lane's size, pins, SRAM columns and
  placement (lane-2, lane-3 with the M5 straps centred, lane-4 on the lane
  RTL with its new head FIFO, lane-5 on the committed RTL with 93 scan
  chains), with ``encap_lane_place.png`` of lane-5.

Partitions from placement to sign-off
=====================================

Runs lane-6 to lane-9 and table-6 to table-9 take ``encap_lane`` and
``tunnel_table`` through scan stitching, the clock tree, global and detailed
routing, a routed repair, the final extraction and GDS, and the views for the
top (``make lane``, ``make table``). Both partitions route with no router
violation and pass DRC, LVS, the grid, the drop limit and the clock checks.
Neither signs off: setup misses at SS on the bus ports, which keep a quarter
of the period inside the partition, and the gate-level simulation stops on an
assertion of the top's RTL.

Scan chains
-----------

The chains are stitched by ``flow/scripts/scan_stitch.tcl`` once global
placement has placed the cells, before the placement repair buffers the new
nets. The flops are split by x into as many strips of equal count as the
package plans chains, and chain k takes the k-th strip from the west, since
the scan ports stand in name order from the west.

* In the lane ``scan_in`` is on the north edge and ``scan_out`` on the south
  edge, so each chain runs north to south through its strip: 93 chains of
  205 or 206 flops.
* In the table both port rows are on the south edge, so each chain runs north
  along the western half of its strip and back along the eastern half: 6
  chains of 200 or 201 flops.
* The last flop of each chain drives its ``scan_out`` through a buffer of its
  own, and the constant net that synthesis tied the scan outputs to loses
  them (in the table it goes with its tie cell).

``flow/scripts/scan_report.tcl`` traces the chains on the final database,
through buffers and inverters, and writes ``build/LEVEL/scan_chains.json``:
for each chain its ports, its flops in shift order, whether each SI sees an
inverted value, and the inversion from ``scan_in`` to ``scan_out``. Every
SDFH flop has only QN, so each stage inverts. The trace stops with an error on
a break, a branch, a flop in two chains, a flop in none, a chain over 300
flops or a chain count other than the package's. It was run on the unstitched
database, where it stopped at chain 0, and with the lane's count against the
table, where it stopped on the count. ``scan_en`` reaches the lane's 19,095
SE pins through a tree of 739 buffers (fanout at most 64) and the table's
through 110.

Clock tree
----------

The tree is built from the ``clk`` pin at mid-height of the west edge, with
clock wires estimated on M5, a skew bound of 40 ps and a slew aim of 55 ps at
SS (tool options in ``tools/README.rst``). The port budgets are read again
once the tree stands, and setup and hold are repaired at both corners with
10 ps of hold margin.

The first trees (lane-6, table-6) went wrong in two ways:

* The SRAM clock pins were taken off the net before the tree and hung on it
  afterwards, first through a buffer beside each pin, driven from the net
  above the nearest leaf buffer, then on the nearest leaf net itself. The
  table's registers lie in the channels, away from most SRAM pins, so up to
  nine SRAM clock pins shared one net that spans 300 um, and they were
  clocked 240 to 650 ps after the registers at FF. Hold repair then put 4,000
  buffers on the SRAM inputs and still missed by 165 to 640 ps.
* The tree step ran on unestimated wires, and the lane's tree came out at 410
  ps, two levels deeper than with estimates (300 ps).

From lane-7 on, the SRAM clock pins stay on the net, and the tree builder
takes them as sinks of the register tree, with no macro tree of their own.
The SRAMs then arrive between 7 ps before and 10 ps after the registers'
mean at SS, and up to 20 ps after it at FF (``sram_clocks_cts.rpt``). Estimating the wires ahead of the
tree took the lane to 288 to 307 ps.

========================  ==================  ==================
figure (sign-off, SS)     lane-8              table-8
========================  ==================  ==================
mean insertion            281 ps              204 ps
skew                      36 ps               34 ps
port register skew        20 ps (limit 37)    15 ps (limit 37)
clock slew at TT          41.7 ps (limit 60)  43.8 ps (limit 60)
========================  ==================  ==================

Hold margin at the inputs
-------------------------

A port delay counts from the registers' mean arrival, so the partition's own
check already takes 5% OCV on its tree on both sides. What only the top sees
is 5% on the 170 ps of trunk beyond the common climb on each side (17 ps),
the 15 ps spread of the five taps, and the 5 ps by which flat timing reads
hold worse, so the inputs keep 40 ps (``set_input_delay -min -40``). The bus
ports (lookup, response and write buses), whose budget leaves a quarter of the
period inside the partition, keep none. Their 340 um of wire in the top holds
far more, and with 40 ps the hold cells alone filled the setup window at SS
(lane-6: -108 ps through an HB2, HB3 and HB1 on ``tbl_rsp_action``).

The flow bars the weak xp cells, but from lane-7 on it leaves the hold
buffers HB1 to HB4 free. That halved the hold cells of the lane's tree step:

==========================  ================  ================
figure                      lane-6            lane-7
==========================  ================  ================
hold cells after the tree   16,524            7,750
their share of cell area    10.7%             4.6%
==========================  ================  ================

Most hold cells sit on the shift paths (QN to the next SI), where two
neighbours in a strip hang on different branches of the tree, the gated ones
among them.

Routing
-------

Global routing ends with no edge short of tracks. The lane has 51 edges over
the adjusted capacity (33% of the resources used, the tightest window at 114%
of what detailed routing can fill), the table 240. Detailed routing on M2 to
M6 (M1 for pin access) ends with 0 violations in the fifth pass for the lane.
ASAP7 has no antenna rules, so antenna repair finds nothing. Fillers and
decaps fill every row, and the GDS merge leaves the SRAM cells empty.

Routed repair
-------------

The ECO stage (``flow/scripts/eco.tcl``) repairs setup and hold on the routed
database against extracted wires, routes what it touches and fills the rows
again. It also puts back the port buffers that setup repair had taken out:
sign-off lane-7 failed ``electrical:port_buffers`` on ``ing_valid``, which met
logic directly. With a hold margin of 5 ps on extracted wires it added 2,067
hold cells to the lane (lane-8), which took their share from 6.1% to 7.1%,
while sign-off read hold at FF no better than without them (+1.2 ps against
+1.4 ps in lane-7). The lane's repair now aims at no hold margin (lane-9),
and keeps 6.1%. The table keeps 5 ps (3.2%).

Views for the top
-----------------

``make lane-views`` and ``make table-views`` write the views of the routed
layout, each timing view in a session of its own from the constraints less
their ``set_driving_cell`` lines, in function mode, with the extracted SPEF:

==============================================  ==============================
file                                            content
==============================================  ==============================
``build/LEVEL/views/LEVEL.lef``                 abstract, layers in use closed
``build/LEVEL/views/LEVEL_SS.lib``              timing model at SS
``build/LEVEL/views/LEVEL_TT.lib``              timing model at TT
``build/LEVEL/views/LEVEL_FF.lib``              timing model at FF
``build/LEVEL/views/LEVEL.v``                   routed netlist
``build/LEVEL/views/LEVEL.spef``                extracted parasitics
``build/LEVEL/views/LEVEL.gds``                 merged GDS (SRAM cells empty)
==============================================  ==============================

The views of lane-7 and table-8 were read with a file pattern that also took
the platform's newer SIMPLE views and its single-corner multi-bit flop views.
From lane-9 and table-9 on, every step reads the platform's list of views for
its corner.

Sign-off
--------

Each whole run (``signoff run signoff/LEVEL.toml -j 6``) took 57 minutes and
10 GB for the lane and 23 minutes and 4.4 GB for the table.

Lane-7, before the routed repair (57 minutes)::

    FAIL  structure    fail unread_input: 54 unread inputs not listed under [[allow]]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid
    FAIL  slack        fail setup/func/SS: -0.052153 ns (at least 0), cfg_wr_valid to
                       u_templates.u_write_gate.u_icg/ENA; 305 of 39044 endpoints miss
                       fail output_setup/func/SS: -0.020826 ns, u_lookup.tbl_drained$_DFF_P_/QN to tbl_drained
    FAIL  gatesim      fail synth/test=workload: %Error: top_reply_merge.sv:112: Assertion failed
                       in capstan_tb.dut.u_reply_merge: reply merged inside a lane 0 packet

The unread inputs are the reserved metadata bits 63:31 and action flag bits
23:3, which the interface specification (Capstan-ENCAP interface, Metadata
and Action) has the lane ignore. They are now listed under ``[[allow]]``.

Lane-8, after it, passes ``structure`` and ``electrical``, and its
coverage and mutants now pass with the bench's twelve runs. It still fails
``slack`` (-51.9 ps, 326 of 39,044 ends; ``tbl_drained`` -21.1 ps) and
``gatesim``.

Lane-9, with no hold margin in the routed repair, was checked for
placement, electrical limits, slack, clocks and routing only
(``--only``, 14 minutes): all pass but slack, which reads -52.2 ps (306
ends) and hold +1.4 ps at FF. Table-9, on the same scripts, reads -68.6 ps
(97 ends) and hold +0.3 ps at FF there, with the same four checks passed.

Table-8::

    FAIL  slack        fail setup/func/SS: -0.06858 ns, cfg_wr_valid to u_write_gate.u_icg/ENA
                       fail output_setup/func/SS: -0.014593 ns,
                       g_replica[3].u_replica.rsp_action[53]$_DFF_P_/QN to rsp_action[413]
    FAIL  gatesim      0 of 24 items passed (the same assertion)

All setup misses are on the bus ports:

* ``cfg_wr_valid``, ``tbl_rsp_valid`` and ``egr_ready`` drive clock gate
  enables straight from the pin. A gate's clock pin is some 170 ps ahead of
  its registers and asks 76 ps of setup at SS, which a quarter of the period
  can't give.
* The response and write registers take their inputs through a port buffer
  and three HB1 cells that hold at FF needs, and they sit on gated branches
  45 ps ahead of the mean arrival at SS.
* The table's response registers of replicas 2 and 3 stand in their own
  channels, up to 90 um from the west pins.

The gate-level simulation stops at time 0 in the top's RTL on both the
synthesized and the routed netlist, so it is not a layout fault.

Figures
-------

========================  ===================  ===================
figure                    lane-8               table-8
========================  ===================  ===================
utilization (routed)      55.9%                61.7%
SLVT share                0.0%                 0.4%
hold cells, cell area     7.1% (6.1% lane-9)   3.2%
IR drop (TT, workload)    0.69%                0.70%
setup WNS / TNS, SS       -51.9 ps / -4.87 ns  -68.6 ps / -0.38 ns
hold WNS, FF              +1.2 ps              +0.2 ps
hold WNS, SS              +24.6 ps             +19.1 ps
router violations         0                    0
DRC (kit deck)            0                    0
========================  ===================  ===================

Stage times on four threads (s):

=======  ======  =========  =====  ====  ===  =====  ===  =====  ===
level    synth   floorplan  place  tree  GR   route  ECO  final  GDS
=======  ======  =========  =====  ====  ===  =====  ===  =====  ===
lane     8       15         57     37    47   27     24   11     18
table    2       8          29     13    26   8      12   5      9
=======  ======  =========  =====  ====  ===  =====  ===  =====  ===

Both partitions take under five minutes together from RTL to GDS and views.

Not checked
-----------

* The scan shift itself: the chain report gives order and inversion, and the
  shift simulation is run elsewhere.
* The views against flat timing at the top.
* The routed repair's own hold margin against sign-off: sign-off before it
  read +1.4 ps at FF with the flow's 10 ps margin.

RTL fixes for sign-off and the top's placement
=============================================

Runs lane-10, table-10, top-20 and top-21 take the RTL changes below through
``make lane``, ``make table`` and ``make top-place`` (three threads for
lane-10, four for table-10, one for top-20 and two for top-21). The
partitions' bus ports keep a quarter of the period inside the partition, as
before. Each change passed the
bench's twelve runs (``signoff run signoff/capstan_encap.toml --only
design,bench``), except the first popcount change below, which was undone.

Assertions after the first reset
--------------------------------

The gate-level simulation starts every netlist and RTL register at random or
at all ones. The top's reset reaches a partition through three registers,
so for the first cycles the registers and the look-back of ``$past`` hold
values that no reset made. Every run stopped there, in lane-8 and in a
repeat on the lane-9 netlists::

    [0] %Error: top_reply_merge.sv:112: Assertion failed in capstan_tb.dut.u_reply_merge:
        reply merged inside a lane 0 packet
    [1000] %Error: tunnel_table.sv:77: Assertion failed in capstan_tb.dut.u_table:
        table write met a lookup in the same SRAM cycle

Each module with an assertion now has a register that only the assertion
reads. It has a start value of zero and is set by the first cycle of reset.
In ``lane_lookup`` it counts ``TABLE_RTT`` cycles of reset, so that the
round-trip look-back covers reset cycles alone. After that, every assertion
checks exactly what it checked before. Synthesis drops these registers with
a warning that their start value is not held by cells (they feed nothing in
the netlist).

Clock gates and enables at the bus ports
----------------------------------------

A clock gate's clock pin is about 170 ps ahead of its registers and needs
60 to 76 ps of setup, so a gate enabled from a bus pin misses the quarter
period. The changes:

* Template write (lane) and table write (table): ``cfg_wr_valid`` goes into a
  port register, which enables the write gate. Address and data are taken a
  cycle later, because the top holds them until the next write. In the lane
  the write now reaches the SRAM two cycles after ``cfg_wr_valid``, and it
  still has priority over a read. In the table the top raises
  ``cfg_wr_valid`` one cycle after ``cfg_hold`` instead of two (the decoder
  loses its delay register), so the write reaches the SRAMs in the same cycle
  as before, that of the empty lookup slot.
* Response register (lane): the gate is enabled by the lane's own request,
  delayed by ``TABLE_RTT - 1`` registers to the cycle in which its response
  is at the pins. The round-trip assertion keeps ``tbl_rsp_valid`` and that
  copy in step. A first version without a gate (lane-10a) left 122 more
  registers on the main tree and missed hold by 13.5 ps at FF.
* Egress (lane): the egress skid became a two-entry FIFO whose entries are
  written only while empty, so ``egr_ready`` only moves the read pointer and
  the count. ``egr_data`` leaves through a two-way AND-OR on the read
  pointer. Entry 0 is written during reset, so ``egr_last`` is known after
  it, as before.
* ``tbl_drained`` has its own register after the drain compare, so it can
  stand at its pin. The pin now follows the compare by one more cycle.

The lane's latency from ingress register to egress register is unchanged
(14 by design). The bench measures the same largest latency at the pins.

Top counters
------------

The failing top paths at placement ran from the south strip's reset copy
and from the egress byte counts across the die into the counter banks. Each
bank now takes its own copy of the reset, and registers the egress packet and
byte events at the bank, as it already did for the ingress events. The
counters leave reset one cycle later and count egress events one cycle later.

That left the byte counts' own adder trees (top-20, -36.1 ps)::

    Startpoint: g_egress[1].u_egress_count.partial[5][2]$_DFF_P_
    Endpoint: g_egress[1].u_egress_count.bytes[6]$_DFF_P_
                             -36.1   slack (VIOLATED)

A fourth popcount stage failed the bench, because a counter read must
already count the ingress of the configuration packet that asks for it::

    ERROR workload edge 5171: reply to request 4072 (opcode 3 address 0):
    counter 0 of lane 0 expected 1061 seen 1060

The popcount keeps three stages. Its groups are now 16 keep bits wide
instead of 8, so the last stage adds four group sums instead of eight.

Results
-------

Setup and hold at SS and FF, in ps. The "before" figures are those of
lane-9, table-9 and ci-1. Lane-10a is the first lane run, with the response
register ungated.

=========================  ======================  =====================
figure                     before                  after
=========================  ======================  =====================
lane placed WNS            -53.3 (ci-1)            +34.4 (lane-10)
lane final WNS / TNS       -53.7 / -4,987          -37.9 / -12,019
lane final hold            +2.2                    -9.4
lane sign-off setup, SS    -52.2, 306 ends         -30.0, 305 ends
lane sign-off output, SS   -20.8 (``tbl_drained``) +44.6
lane sign-off hold, FF     +1.4                    -12.5, 248 ends
lane hold cells            6.1% of cell area       8.7%
lane cells                 70,451                  77,078
table placed WNS           -50.2 (ci-1)            -38.3 (table-10)
table final WNS / TNS      -77.8 / -4,340          -66.4 / -19,126
table final hold           +4.2                    -0.8
top placed WNS / TNS       -82.4 (ci-1)            +44.4 / 0 (top-21)
top placed hold            +4.0 (top-11)           +8.4
=========================  ======================  =====================

Lane-10a ended at -36.5 ps and -13.5 ps of hold at final, with 9.6% hold
cells. Top-12, with the counter changes but the old popcount, placed at
-36.1 ps (-224 ps TNS).

No clock gate is left behind a bus pin in either partition. The lane's
setup misses at sign-off are now all data registers at the bus inputs::

    fail setup/func/SS: -0.030016 ns (at least 0), tbl_rsp_action[60] to
      u_lookup.response_action[60]$_DFF_P_/D; 305 of 39060 endpoints miss
    fail hold/func/FF: -0.012526 ns (at least 0), tbl_rsp_action[10] to
      u_lookup.response_action[10]$_DFF_P_/D; 248 of 39060 endpoints miss

The response and write data registers get three or four hold cells each and
still sit 45 to 75 ps ahead of the mean clock arrival, so a quarter of the
period holds neither their setup nor, after the routed repair, their hold.
The RTL can't move that. The table's final misses are its response outputs,
whose registers now sit 60 ps behind the mean arrival.

The gate-level simulation of the lane (``signoff run signoff/encap_lane.toml
--only gatesim -j 2``) passes all 24 runs on both netlists from every start,
in 24 minutes (1,433 s in the check). Its only failure is the pending row,
which no longer matches anything. The repeat on the old RTL and the lane-9
netlists failed every run and took 11.6 minutes. The table's (table-10, final
RTL) passes all 24 runs as well, in 9.7 minutes (581 s in the check), with
the same stale pending row. A first table run, on the RTL with the four-stage
popcount, failed only on the counter read above and on no assertion.

Fault patches
-------------

Both patches whose RTL changed were rewritten against the new files. Each of
the five bench patches was applied to a copy of the RTL, and the bench was
built and run on it:

=============================  ====================  ===================================
patch                          run                   result
=============================  ====================  ===================================
``lane_response_late``         test=workload         round-trip assertion at 743 ns
``table_write_slot``           test=config           write-slot assertion at 2,098 ns
``top_reply_inside_packet``    test=random, seed 1   reply merge assertion at 5,654 ns
``lane_response_fifo_small``   test=drain            free-entry assertion at 299 ns
``lane_row_overrun``           test=random           row assertion at 6,379 ns
=============================  ====================  ===================================

``make four-state`` passes on the new RTL (248 cycles, egress beats 12, 6,
3, 7), and ``make four-state-fault`` catches ``lane_credits_unreset.patch``
(``u_lane0.tbl_drained is x at edge 173``, two edges later than before,
since the pin has one more register).

``top_reply_inside_packet`` passes test=config, ``lane_response_fifo_small``
passes test=random with the default seed, and ``lane_row_overrun`` passes
with the default test. Every patch still applies.

Not checked
-----------

* Sign-off slack of table-10 and of the routed top.
* Coverage and mutants on the new RTL.
* Equivalence of the new netlists.
* The lane's egress data now leave through an AND-OR of two registers on the
  read pointer, not straight from a register.

Verification checks
===================

Three checks run beside sign-off, each from one make target of
``tools/verify.mk`` (included by the Makefile), with output under
``build/verify_dev/``. ``make -k verify`` runs them all. None of them builds
the layout: each takes what the flow last wrote and fails where it is missing.

=======================  ==========================================================
target                   check
=======================  ==========================================================
``four-state``           four-state RTL simulation of ``capstan_encap``
                         (``tb/four_state_tb.sv``)
``equiv-lane``,          equivalence of the level's last netlist with its RTL
``equiv-table``,
``equiv-top``
``scan-shift-lane``,     shift simulation through every chain of the level's last
``scan-shift-table``,    netlist, from the flow's ``scan_chains.json``
``scan-shift-top``
``four-state-fault``,    the same checks on a bad input, which pass only when the
``equiv-fault``,         check finds the fault
``scan-shift-fault``
=======================  ==========================================================

Four-state simulation
---------------------

The bench runs the RTL with the kit's SRAM model, whose memory starts unknown
and whose read data is unknown after a cycle with ``ce_in`` low. Reset is held
for 32 cycles, then the bench idles, writes template 3 and entry 7 by
configuration packets, reads a counter, sends a bad opcode and last sends
packets on every lane (one dropped early on lane 1, one-beat packets back to
back on lane 3, ``egr_ready`` toggling on lane 2). It fails on any unknown
``ing_ready`` or ``egr_valid`` from cycle A + 3, on an unknown ``egr_last``
with ``egr_valid`` high, on an unknown ``tbl_req_valid``, ``cfg_hold``,
``evt_drop``, ``tbl_drained`` or ``rsp_valid`` at the partitions' pins after
reset, and on replies, packets or drops that do not all arrive.

The kit's model ORs every write into the old word, which stays unknown from
power-up, so an entry written by the bench would still read unknown. The
check therefore runs a copy of the model made at run time in which a write
replaces the word, and fails if that line of the model is not found.

Equivalence
-----------

The netlist is written from the level's last stage database present, in the
order ``floorplan``, ``place``, ``cts``, ``grt``, ``route`` and ``final``.
The check fails if an earlier stage's database is newer, because the later
stage is then out of date. The reference is written from the RTL by synthesis
with the SRAMs (and at the top the partitions) as boxes compared at their
pins, and ``scan_out`` is taken off both designs. Registers are matched
freely, every power-up state of the netlist must behave as some power-up
state of the RTL, and unknowns of the RTL have to be matched whatever they
hold. Only a proof passes. No answer within 300 s is
a failure.

The top's placed netlist first ended without an answer after 258 s, while
synthesis' netlist of the same RTL passed in 5 s. The floorplan netlist, the
first with scan flops, gave no answer either, although a gate-to-gate
comparison showed it equal to synthesis' netlist register by register. With
its scan flops replaced by their plain twins it passed in 7 s, so the trouble
lay in the scan flops alone. The netlist copy now swaps each ``SDFH`` for a
``DFFHQN`` (``SDFL`` for ``DFFLQN``), which is exact while ``scan_en`` is 0.
Before the swap it traces every SE pin back through buffers to ``scan_en``
and stops at any SE pin that does not reach it without inversion, so a
miswired scan enable still fails the check.

==================  ============================  ============================
level               before the swap               after the swap
==================  ============================  ============================
``encap_lane``      pass, 112 s (cts.odb)         pass, 19 s (cts.odb)
``tunnel_table``    pass, 2 s (cts.odb)           pass, 2 s (cts.odb)
``capstan_encap``   no answer, 258 s (place.odb)  pass, 10 s (place.odb)
==================  ============================  ============================

Scan shift simulation
---------------------

A script reads the level's chain report and its last netlist and writes a
testbench that holds ``scan_en`` high, drives a pseudo-random bit stream into
every chain and checks every ``scan_out`` bit once the chain is full, with
the chain's inversion from the report. In the last 16 cycles it also checks
each listed flop's QN against the report's order and stage inversions, which
catches a wrong order that the output stream alone would hide (a swapped pair
of stages shows in half of the cycles). The report must name a chain for
every ``scan_in`` bit and every scan flop of the netlist exactly once.

In zero-delay simulation the clock reaches the flops through the tree and the
clock gates in different delta cycles, so a flop could sample its neighbour's
new value. The bench therefore models the scan flops with a nonblocking update
and takes the kit's models for the other cells. The partitions stand as empty
boxes at the top.

The flow's reports have no inverter on a scan input, so the inversions were
also tried on a small stitched netlist of two chains of three flops, one with
an inverter before a flop's SI. It passed, and failed when the report claimed
no inversion on that stage and when the inverter was taken out of the
netlist.

Results
-------

Runs on the tree as it stood (partitions at ``cts``, the top at placement,
3 threads):

====================  ======  ======  =============================================
target                result  time    note
====================  ======  ======  =============================================
``four-state``        pass    1 s     248 cycles, egress beats 12, 6, 3, 7
``equiv-lane``        pass    20 s    cts.odb, 58,500 cells
``equiv-table``       pass    2 s     cts.odb
``equiv-top``         pass    10 s    place.odb; fails while the top's floorplan is
                                      newer than its placement
``scan-shift-lane``   pass    12 s    93 chains of 205 to 206 flops
``scan-shift-table``  pass    1 s     6 chains of 200 to 201 flops
``scan-shift-top``    fail    0 s     no ``build/capstan_encap/scan_chains.json``,
                                      the top's chains are not stitched yet
====================  ======  ======  =============================================

Each check was seen to fail on a bad input:

* ``four-state-fault`` applies ``tests/faults/lane_credits_unreset.patch`` to
  a copy of the RTL. The ports stay known, but the partition pins do not::

    FAIL four-state: u_lane0.tbl_drained is x at edge 171 (rst_n released at edge 33)
    FAIL four-state: u_lane0.tbl_req_valid is x at edge 203 (rst_n released at edge 33)
    FAIL four-state: u_table.rsp_valid is xxxx at edge 207 (rst_n released at edge 33)
    FAIL four-state: egress packets: 9 0 0 0 seen, 10 2 1 3 expected, after 300 cycles

* ``equiv-fault`` turns one XNOR2 of the table's netlist into an XOR2, and the
  check ends not equivalent after 4 s.
* ``scan-shift-fault`` leaves the SI pin of the middle flop of chain 3 of the
  table open::

    FAIL scan-shift: chain 3 (scan_in[3] to scan_out[3]) output after edge 200: x, expected 1

* A report with stages 10 and 11 of one chain swapped failed on the stage
  check (``stage 10 QN: 0, expected 1``) while the output stream matched.

Not checked
-----------

* The four-state run covers one short sequence with one table entry. Data
  packets that look up unwritten entries are left out, because their unknown
  action makes the lane's drop decision unknown by design. Reset in
  mid-traffic is left to the top-level bench.
* The four-state run uses the RTL, not a netlist.
* Equivalence proves the function with ``scan_en`` at 0 only. Clock gating
  glitches and crossings are not judged (one clock), and the scan path itself
  is covered only by the shift simulation.
* The shift simulation has no delays, so hold on the chains is left to timing.
  Capture (``scan_en`` low for one cycle) is not simulated.
* The top has no chain report yet, so its shift check fails until the top's
  chains are stitched.

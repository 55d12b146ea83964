Mutants and coverage
====================

These runs measure how well the testbench tells a faulty design from a good
one. The mutant check draws 30 single-bit faults over all modules of a level
and 20 more in its control logic, runs the bench against each, and needs 85%
and 70% of them caught. The coverage check needs 90% of the lines and
branches of each level's RTL reached by all runs together. Every run below
was made with ``signoff run signoff/LEVEL.toml --only ... --out build/NAME
-j 4`` from this tree, with the default draw.

Table mutants
-------------

The first run (mut_table_base) caught 17 of 30 and 13 of 20. Two causes
accounted for all survivors:

* Every planted error sat in banks 0 and 1 (entries 200 to 391), and the
  entries of banks 2 and 3 that other runs wrote were read by one lane only.
  A bank enable, a write select or a bank mux fault in one replica for
  banks 2 and 3 therefore never met a lookup, and a fault that returned a
  neighbouring bank's word went unseen because no two banks held different
  words in one row.
* A single error was read once, through a random lane, under a random
  action. A correction fault for one action bit only shows when the action
  puts that bit into the header, and when the read goes through the replica
  that holds the fault.

The ``ecc`` run was rewritten from the specification (Capstan-ENCAP
interface, Table words and SEC-DED):

* Row ``b`` of every bank holds a word whose bit ``b`` is inverted, for
  ``b`` from 0 to 127. The four copies of a row are read by four different
  lanes, so every lane reads every bank and every bit position, and no two
  banks hold the same word in one row.
* The action of each planted word has a 96-byte push and one of eight probe
  shapes (VXLAN, MPLS over UDP, GRE, MPLS over GRE and MPLS over Ethernet,
  over IPv4 and IPv6) chosen so that the bit in error lands in a field that
  the lane writes: the VNI for bits 32 to 55, the GRE key or a label for
  bits 56 to 95, a label shape for bit 98, an L3 shape for the L3 offset
  and flags.
* Double errors (64) and triple errors (16) stand in every bank and are
  read by every lane, then 16 clean words.
* Sixteen rounds write one bank and then look one planted entry of that bank
  up twice on every lane, so that a write that lands in the wrong bank or
  row, or a bank that keeps its last read word, shows in the second lookup.
* Every counter of every lane is read exactly after the planted words have
  been read, and counters 0 to 6 again at the end.

With this run (mut_table) the table caught 25 of 30 and 19 of 20. The five
survivors of the 30 are all corrections of reserved flag bits:

=======  ====================================================  ==============
mutant   change                                                action bit
=======  ====================================================  ==============
0        ``flip[117]`` inverted, replica 1                     117 (flags 21)
6        compare for position 126 takes 124, replica 3         118 and 116
10       compare for position 117 stuck at 1, replica 1        109
12       compare for position 116 takes 118, replica 3         108 and 110
14       ``flip[101]`` stuck at 0, replica 0                   101
=======  ====================================================  ==============

Action bits 119:99 are reserved and ignored (Capstan-ENCAP interface,
Action), and the lane leaves ``tbl_rsp_action[119:99]`` unread, so no
stimulus at the top's pins can show these five. The bar of 85% allows four
survivors out of 30, so the top's bench alone cannot pass this draw.

We therefore added a bench of the table partition itself,
``tb/table_tb.sv``, run as ``[[extra_bench]]`` of ``tunnel_table`` with one
run. It drives only the partition's pins (Capstan-ENCAP interface, Partition
ports and Table write slot) and checks every response against the SEC-DED
decode of the model:

* every entry written, half encoded and half raw, back to back;
* a single error at every word bit in every bank, 128 double and triple
  errors and 32 random words, then every written entry read once on every
  lane;
* 600 rounds of lookups on every lane with writes between them, in cycles
  with no lookup;
* a reset with lookups in flight on every lane, after which ``rsp_valid``
  must be low from cycle A + 3 to B + 3 and the table must keep its words.

Every ``rsp_valid`` is checked in every cycle, and ``rsp_action`` (all 120
bits) and ``rsp_status`` are compared 4 cycles after each request. The run
takes about 6,000 cycles and 0.05 s.

Lane and top mutants
--------------------

With the new ``ecc`` run and a first UDP sweep, the lane (mut_lane) caught 28
of 30 and 20 of 20, and the top (mut_top) 29 of 30 and 18 of 20. Both pass.
We went after their survivors as well:

* ``lane_lookup.sv:121``, bit 0 of ``open_lookups`` stuck at 0. With an odd
  number of lookups open at a table write the lane reports counter 9 as 1 one
  lookup early. The ``drain`` run now ends with a hold sweep: the held lane
  takes k one-beat packets, entry 9 moves to the other of two templates, and
  the old template is rewritten as soon as counter 9 reads 1 on every lane,
  with ``egr_ready`` still low. The first round measures how many packets
  fill the lane (20), and k then runs from 19 down to 3, so the lane meets
  every count of open lookups. A lane that reports itself drained early
  sends a packet built from the rewritten template.
* ``lane_checksum.sv:74``, one carry input of the first adder stage stuck at
  0 for bit 12 of the IPv4 total length. No run had an IPv4 total length of
  4,096 bytes or more under a checksum in view. The ``kinds`` run now sends
  packets of 4,200 to 8,000 and 12,400 to 16,300 bytes through IPv4 entries
  whose checksum lies within the push.
* ``lane_field_patcher.sv:257``, the low byte of the UDP length at row byte
  89 of lane 3. The ``kinds`` run now has 96 UDP entries, with the tunnel
  header at every offset from 0 to 95 under a 96-byte push, each read on
  every lane.

Both lane survivors were seen caught with these runs before the final
measurement (mutants 5 and 26 of mut_lane, in ``drain`` and ``kinds``).

Three survivors cannot be caught by any legal input:

* ``table_replica.sv:62``, the replica's reset stuck at 1 (top draw). The
  valid pipeline then flushes through ``lookup_valid``, which its own reset
  clears, within three cycles. A reset of 32 cycles or more hides the
  fault, and only a reset of one or two cycles would show it.
* ``lane_merge_shifter.sv:186``, ``!m1_header`` stuck at 1 in the flush
  term (top draw). A header-only beat is the last beat only when the push is
  64 and the body is empty, and its offset is then zero, so ``leftover`` is
  always low with ``m1_header`` high. The fault changes no output, but the
  proof from a start of zeros does not find that invariant.
* ``tunnel_table.sv:44``, ``write_valid`` not reset (table draw, control).
  The top's register that drives ``cfg_wr_valid`` is cleared by the table's
  reset copy in the same cycle as the table's own reset register, and no
  request reaches the decoder until the ports open, so the table never sees
  a write while in reset. The
  specification does not say whether a write presented to the table in
  reset must be lost, so the table bench does not test it.

Results
-------

Each row is one run. "All" and "control" count caught mutants of the two
draws, the bars being 26 of 30 and 14 of 20.

==================  ============  ==========  =========  ==============================
run                 level         all         control    bench
==================  ============  ==========  =========  ==============================
mut_table_base      tunnel_table  17 (56.7%)  13 (65%)   twelve runs as they were
mut_table           tunnel_table  25 (83.3%)  19 (95%)   new ``ecc`` run
mut_lane            encap_lane    28 (93.3%)  20 (100%)  new ``ecc``, first UDP sweep
mut_top             top           29 (96.7%)  18 (90%)   new ``ecc``, first UDP sweep
mut_table_final     tunnel_table  30 (100%)   19 (95%)   final runs and the table bench
mut_lane_final      encap_lane    29 (96.7%)  20 (100%)  final runs
mut_top_final       top           30 (100%)   18 (90%)   final runs
==================  ============  ==========  =========  ==============================

In mut_table_final the twelve runs alone give 83.3% and 95%, and signoff
notes that these bind at a release. The run fails only on the pending row
``tunnel_table:mutants``, under which nothing fails now::

    FAIL  mutants      2 of 3 items passed, 637 s
            fail pending/*: nothing fails under the pending row tunnel_table:mutants: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The table bench caught five mutants that no run of the top's bench caught
(0, 6, 10, 12 and 14). The one table survivor left is mutant 93
(``write_valid`` not reset). In mut_lane_final the lane's survivor is mutant 0
(``lane_head_fifo.sv:31``, ``store_valid || push`` stuck at 1 in the body
FIFO's head load). The same mutant was set aside by rule in mut_lane, so the
analysis that sets it aside did not finish this time. The top's survivors are
the replica reset and the merge shifter's flush term above.

The twelve runs take about 10 s together on one thread (``random`` 1.7 s
and 1.8 s, the others 0.2 to 0.9 s), and the table bench 0.05 s. The
workload run still gives 337.84 Mpps, and every run kept its cycle count
except ``ecc`` (6,967 to 16,669 cycles), ``drain`` (2,806 to 10,131) and
``kinds`` (8,252 to 11,804).

Coverage
--------

Coverage was measured before the new stimulus (cov_LEVEL) and again with
the final runs (cov_LEVEL_final). Both give the same figures:

==============  ==========================  ==========================
level           lines                       branches
==============  ==========================  ==========================
tunnel_table    100% (42 of 42)             100% (12 of 12)
encap_lane      100% (343 of 343)           100% (125 of 125)
capstan_encap   100% (668 of 668)           100% (236 of 236)
==============  ==========================  ==========================

At the table the twelve runs alone also give 100%. Eight points in constant
functions are not counted at the table and the top.

No exclusion was needed, so none stands in the configurations.

Bad inputs
----------

Each new check was seen to fail on a fault. The mutant runs above list which
run caught each mutant (``mutants/mutants.csv``). In addition these patches
under ``tests/cases/`` were applied to a copy of the RTL and run:

=================================  ==================  ==========================================
patch                              bench and run       first failure
=================================  ==================  ==========================================
``table_correction_bit110.patch``  table bench         lane 2, entry 413: action bit 110 left
                                                       uncorrected (status 1 seen and expected)
``table_correction_bit88.patch``   table bench         lane 3, entry 735: action bit 88 left
                                                       uncorrected
``table_bank_write.patch``         table bench         lane 1, entry 463: bank 1 holds a word
                                                       written to another bank
``table_bank_write.patch`` and     ``ecc``             lane 1 egress mismatch, entry 256
``lane_udp_length_byte60.patch``
                                   ``kinds``           lane 2 egress mismatch, entry 103 (UDP
                                                       header at offset 55)
=================================  ==================  ==========================================

The last two patches were applied together to one copy of the RTL. ``kinds`` writes only
bank 0, so the bank patch does not reach it, and ``ecc`` has no UDP header
at offset 55.

Not checked
-----------

* The table bench counts for the table's mutant and coverage checks, but
  signoff leaves extra benches out at a release, where the table's draw
  still misses at 25 of 30.
* The other draws (``--seed``) were not run.
* A write presented to the table while its reset is low is not tested.

Table bench after release 1.0
-----------------------------

The release run of ``tunnel_table`` at 26ed355 failed on mutants alone, with
25 of 30 over all modules and 19 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 872 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Its survivors are the five flag corrections of the table above (0, 6, 10, 12
and 14) and mutant 93, ``write_valid`` not reset. The release uses the
default draw. Rerun from this tree with ``--only bench,mutants``
(mut_table_rel), the table bench catches all five flag corrections, and only
mutant 93 survives. Sign-off counts an extra bench for the mutant and
coverage checks but not at a release, where the top's bench alone binds.
That bench cannot see action bits 119:99 through the lanes, so no change to
the table bench can lift the release figure above 25 of 30.
``signoff run ... --only bench,mutants --release`` is refused ("a release
runs every check: drop --only"), so the release bars were not run here.

We still tightened the table bench in two places:

* The single errors now stand at fixed rows. Row ``b`` of every bank holds a
  word with bit ``b`` inverted, and the double and triple errors and the
  random words go to rows 128 to 255. Before, each single error went to a
  random row of its bank, and about a third of them were overwritten by a
  later plant before the read (a fifth by another single error in the same
  row). Every written entry is still
  read once on every lane.
* Three resets now cut a write, with ``cfg_wr_valid`` sampled 0, 1 and 2
  edges before A. The specification (Capstan-ENCAP interface, Reset and
  Table write slot) says that the table keeps its contents over a reset, but
  not whether a write that the reset cuts takes effect. The bench therefore
  accepts the old or the new word in that entry, requires every lane to read
  the same one, and prints how many writes landed. The final reset and read
  of every entry show that no other entry changed.

The RTL loses the write sampled at A and completes the two earlier ones
("2 landed and 1 lost"). Mutant 93 completes all three ("3 landed and 0
lost" in its run), which the specification allows (Reset: a write cut by a
reset lands whole or not at all), so it survives.

=============  ===========  =========  ==============================
run            all          control    table bench
=============  ===========  =========  ==============================
release, v1.0  25 (83.3%)   19 (95%)   not counted
mut_table_rel  30 (100%)    19 (95%)   8,345 cycles, 0.05 s
mut_table_cut  30 (100%)    19 (95%)   8,442 cycles, 0.07 s
=============  ===========  =========  ==============================

Both runs give 83.3% and 95% by the top's bench alone. The times are the
mean of ten runs on one thread with ``+seed=1``, on a loaded machine.

``table_replica_write_in_reset.patch`` makes replica 0 drop a write while the
table's reset is low. The new bench fails on it ("lane 1 entry 826 after a
write cut by reset: the new word, where another lane read the old word"),
and the previous bench passes. ``table_correction_bit110.patch``,
``table_correction_bit88.patch`` and ``table_bank_write.patch`` still fail
the new bench, at entries 366, 344 and 452.

Not checked here: the release bars, the other draws, and a write presented
while ``rst_n`` is already low.

The table's own bench as its sign-off bench
-------------------------------------------

Since commit ab4aa97 the table's own bench (``tb/table_tb.sv``) is the
bench of ``designs/tunnel_table.json``, in place of the top's bench with
the table in place. A release counts the main bench alone, and the top's
bench cannot see action bits 119:99 through the lanes. Runs on the layouts
of table-27, each with ``--out`` of its own:

* ``--only bench,mutants``: bench passes; 30 of 30 over all modules
  (100%), 19 of 20 in control logic (95%), survivor 93 (``write_valid``
  not reset) as before.
* ``--only coverage,gatesim,power``: all pass; power 165.38 mW with the
  table bench's workload, against 159.51 mW with the top's.

The top's bench still runs the table in place in the top's sign-off
(``levels`` and the top's own checks).

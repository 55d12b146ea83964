Sign-off from a clean checkout
==============================

Each run is ``make signoff`` on a fresh clone with an empty build folder and
an empty home directory. It builds every level from synthesis to GDS, runs
the sign-off command whole on each level in turn, then the project's own
checks, each compared with ``signoff/pending`` as CI compares them.

Signoff-5
---------

Run signoff-5 is ``make signoff THREADS=12 SIGNOFF_JOBS=12`` on commit
99dea9c, in a clone under ``/var/cache``. It took 9,206 s (2 h 33 min) and
exited with 0. The CI dry run ci-28 and the clock notes of top-189 shared
the machine from its 12th to its 60th minute, which slowed the build and the
lane's run. Its layouts lane-35, table-33 and top-189 equal
lane-34, table-32 and top-188 (the same final DEFs), and
``runs/signoff.csv`` holds its figures::

    SIGNOFF PASS encap_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tunnel_table: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS capstan_encap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  levels       2 of 2 items passed, 0 s
    slack hold/func/FF 0.002008 ns (at least 0), g_egress[3].u_egress_count.transfer_taken$_DFF_P_/QN to g_egress[3].u_egress_count.partial[1][4]$_DFF_P_/D

In a clone outside the project's folder the command finds no lock to
compare with, so ``lock`` was not applicable there. Run in the checkout at
commit 3c62e91 (``signoff run signoff/LEVEL.toml --only lock``), it passes
at all three levels, 2 of 2 items each.

=======================  ========
step                     time (s)
=======================  ========
build, every level       1,936
encap_lane sign-off      1,742
tunnel_table sign-off    246
capstan_encap sign-off   4,840
own checks               442
=======================  ========

===================  ============  ============  ==============
figure               encap_lane    tunnel_table  capstan_encap
===================  ============  ============  ==============
setup at SS          +3.5 ps       +4.6 ps       +2.0 ps
hold, worst corner   +7.2 ps (FF)  +8.1 ps (FF)  +1.3 ps (TT)
drop, worse rail     0.39%         0.63%         1.19%
power (TT, bench)    95.8 mW       165.4 mW      599.8 mW
cell area            12,369 um2    1,415 um2     9,918 um2
===================  ============  ============  ==============

The top's mutants passed with the two survivors of ``mutants_coverage.rst``
(the replica reset and the merge shifter's flush term). Its drc ran on 486
of the die's 2,430 windows, as the command samples them, and took 4,839 s
of the top's run (the other checks ended by 3,570 s). The top's hold at FF
moved from +2.3 to +2.0 ps onto a byte counter's path, whose cells took
SLVT twins in the last repair stage, and setup at SS from +0.9 to +2.0 ps.

One own check fails, on its listed item and figure, so the design is not
signed off:

===========================  ============  =====================================
own check                    result        figures
===========================  ============  =====================================
floorplan-check              pass          40 items
four-state                   pass
equiv-lane, -table, -top     pass
scan-shift-lane, -table,     pass          93, 6 and 438 chains
-top
targets-lane, -table         pass          hold cells 3.68% and 6.17%
targets-top                  fail, listed  hold cells 12.59% against 7%
flat-timing                  pass          setup at SS +1.0 ps; hold +1.8 ps
                                           at SS, +0.9 ps at FF
clock-report                 pass          tap spread 6.5 ps, insertion 626.1
                                           ps, skew 54.1 ps
handoff                      pass          36 items; the model's minimum
                                           period 752.3 ps at SS
===========================  ============  =====================================

Signoff-4
---------

Run signoff-4 is ``make signoff THREADS=12 SIGNOFF_JOBS=12`` on commit
002a88e. It took 6,903 s (1 h 55 min) and exited with 0. Its layouts lane-34,
table-32 and top-182 equal lane-33, table-31 and top-179 figure for figure
(the flow's final reports, the cell counts and every sign-off figure), and
``runs/signoff.csv`` holds its figures::

    SIGNOFF PASS encap_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tunnel_table: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS capstan_encap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       2 of 2 items passed, 0 s

=======================  ========
step                     time (s)
=======================  ========
build, every level       1,152
encap_lane sign-off      1,764
tunnel_table sign-off    197
capstan_encap sign-off   3,511
own checks               279
=======================  ========

===================  ============  ============  ==============
figure               encap_lane    tunnel_table  capstan_encap
===================  ============  ============  ==============
setup at SS          +3.5 ps       +4.6 ps       +0.9 ps
hold, worst corner   +7.2 ps (FF)  +8.1 ps (FF)  +1.3 ps (TT)
drop, worse rail     0.39%         0.63%         1.19%
power (TT, bench)    95.8 mW       165.4 mW      599.8 mW
cell area            12,369 um2    1,415 um2     9,918 um2
===================  ============  ============  ==============

The top's mutants passed with the two survivors of ``mutants_coverage.rst``
(the replica reset and the merge shifter's flush term). Its drc ran on 486
of the die's 2,430 windows, as the command samples them.

Two own checks fail, each on its listed item and figure, so the design is
not signed off:

===========================  ============  =====================================
own check                    result        figures
===========================  ============  =====================================
floorplan-check              pass          40 items
four-state                   pass
equiv-lane, -table, -top     pass
scan-shift-lane, -table,     pass          93, 6 and 438 chains
-top
targets-lane, -table         pass          hold cells 3.68% and 6.17%
targets-top                  fail, listed  hold cells 12.59% against 7%
flat-timing                  fail, listed  setup at SS -0.1 ps on 3 top ends;
                                           hold +1.8 ps at SS, +0.9 ps at FF
clock-report                 pass          tap spread 6.5 ps, insertion 626.1
                                           ps, skew 54.1 ps
handoff                      pass          36 items; the model's minimum
                                           period 758.2 ps at SS
===========================  ============  =====================================

Signoff-3
---------

Run signoff-3 is ``make signoff SIGNOFF_JOBS=8`` on commit f4ce0d9, whose
layouts are those of commit 18059a3: the partitions' clock pins on the ends
of the trunk's branches (top-101). It took 7,637 s (2 h 7 min) and exited
with 2. Its layouts lane-32, table-29 and top-104 equal lane-30, table-27
and top-101 figure for figure. This is the third whole attempt::

    SIGNOFF PASS encap_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tunnel_table: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL capstan_encap (not signed off): 26 passed; failed: gatesim; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's slack items, from its log::

    fail setup/func/SS: -0.05275 ns (at least 0), u_table/rsp_action[61] to u_lane0/tbl_rsp_action[61];
         4230 of 32350 endpoints miss, by 37.61 ns in all
    fail hold/func/TT: -0.031747 ns, u_cfg_decoder.request_data[20]/QN to g_ingress[1].g_data.u_skid.spare_data[16]/SI; 2763 miss
    fail hold/func/FF: -0.061771 ns, same path; 6873 of 32350 endpoints miss, by 142.2 ns in all
    (shift mode alike; SS hold passes)

The top's gate-level check failed on its final netlist, from random start 1
only (starts 2 and 3 and all ones passed), in all twelve runs::

    fail final/test=config: fails from seed1: %Error: tunnel_table.sv:89: Assertion failed in
         capstan_tb.dut.u_u_table: table write met a lookup in the same SRAM cycle

The check fired 3 ns into the run, in the fourth cycle, before the bench's
reset had reached the table: the table's reset register had started low by
chance, which armed the check, and the top's reset and write registers had
started high. A debug build of the same netlist with a monitor repeated it
from random start 23 of 40. Commit 219bdb0 arms the check after four cycles
of reset in a row (the netlist does not change); the same build then passes
from random starts 23 and 41 to 70, and the check still fails the top's
bench when the table write skips one of its stages. That commit has had no
whole run of the top's gate-level check.

===================  ============  ============  ==============
figure               encap_lane    tunnel_table  capstan_encap
===================  ============  ============  ==============
setup at SS          +1.4 ps       +4.6 ps       -52.8 ps
hold, worst corner   +6.3 ps       +8.1 ps       -61.8 ps (FF)
drop, worse rail     0.50%         0.62%         1.21%
power (TT, bench)    95.8 mW       159.5 mW      591.7 mW
cell area            11,551 um2    1,415 um2     9,994 um2
===================  ============  ============  ==============

The top's drc, ir, lvs, clocks, crossings, mutants and levels passed.

======================  =========  ============================================
own check               result     figures
======================  =========  ============================================
verify                  pass       four-state run, equivalence of each level's
                                   final netlist, scan shift of 93, 6 and 438
                                   chains
floorplan-check         pass       as in signoff-2
targets                 fail       lane and table pass; top's hold cells 13.27%
                                   (under 7%), its keep-out, SLVT, channels and
                                   drop pass
flat-timing             fail       setup at SS -29.4 ps (64 top ends: egr_data
                                   from the egress select registers and
                                   egr_ready); hold and every cross-partition
                                   group pass
clock-report            fail       tap or root to register 354.5 ps against
                                   the first split's 310 ps; insertion 648.7 ps,
                                   tap spread 12.2 ps and skew pass
======================  =========  ============================================

After this run, commit a3c3056 re-derives the plan's split from the signed-off
partitions (pin to tap 324 ps, tap to register 326 ps, a root of the top
held to 650 ps less its own arrival), and the clock report of the same
layouts meets every limit (``make clock-report`` in the same clone on
commit 219bdb0). The remaining misses are those of the pending list.

Release bars after signoff-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, brought to commit 219bdb0 (the table's own bench as its
sign-off bench, and its write-slot check armed after four cycles of reset),
the table was built again (synthesis gave the same netlist, so no later
stage ran) and the sign-off command ran one level at a time:

* ``tunnel_table`` whole run with ``--record`` (table-30): ``SIGNOFF PASS
  tunnel_table: 26 passed``. Its figures are those of
  ``runs/signoff.csv``. A release run before the record had failed on
  ``record`` alone: the new bench prints no traffic figures and its power
  is 165.38 mW against 159.51 mW recorded.
* ``tunnel_table --release``: ``SIGNOFF PASS tunnel_table: 27 passed``,
  mutants 30 of 30 over all modules.
* ``capstan_encap --release`` (5,683 s)::

      FAIL  slack        31 of 36 items passed    (as in signoff-3)
      PASS  gatesim      24 of 24 items passed
      FAIL  levels       1 of 2 items passed
              fail encap_lane: .../encap_lane/report.json says PASS, but changed since: rtl/tunnel_table.sv
      PASS  record       17 of 17 items passed
      SIGNOFF FAIL capstan_encap (not signed off): 27 passed; failed: slack, levels

  The lane's bench is the top's, which simulates the table's RTL, so the
  lane's run of signoff-3 no longer counts for ``levels``.
* ``encap_lane --release``, run after the top's (2,082 s): ``SIGNOFF PASS
  encap_lane: 27 passed``, every release bar met. The top has had no run
  since, so no run shows its ``levels`` passing on 219bdb0.

Signoff-2
---------

Run signoff-2 is ``make signoff`` on commit afe2adc, the top's clock gates
beside their roots, the routed trim at both corners and the hold cells on
setup misses (``runs/top_clock_units.rst``). It took 8,367 s (2 h 19 min)
and exited with 2, since three own checks failed. Its layouts lane-31,
table-28 and top-99 equal lane-30, table-27 and top-98 figure for figure.

::

    SIGNOFF PASS encap_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tunnel_table: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN capstan_encap (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's open items, from its log::

    fail setup/func/SS: -0.045432 ns (at least 0), egr_ready[0] to g_egress[0].u_skid.out_valid$_DFFE_PP_/D;
         4384 of 32350 endpoints miss, by 45.16 ns in all
    fail hold/func/SS: -0.014101 ns, ing_data[96] to g_ingress[0].g_config.u_skid.spare_data[641]; 1 of 32350 endpoints miss
    fail hold/func/TT: -0.033579 ns, u_cfg_decoder.request_data[33]/QN to g_ingress[1].g_data.u_skid.out_data[513]/SI; 3044 miss
    fail hold/func/FF: -0.060647 ns, u_cfg_decoder.request_data[33]/QN to g_ingress[1].g_data.u_skid.out_data[513]/SI; 6793 miss
    (shift mode alike)

Sign-off's hold misses follow its extraction of the trunk's wide wires,
which it prices at the least width (``signoff/pending``, the top's hold row,
marked as the command's fault). Flat timing on the flow's extraction, which
stands in for that item, passes hold at SS and FF in both modes. The setup
misses are partly the same cause and partly the top's control inputs,
which flat timing misses too (below).

===================  ============  ============  ==============
figure               encap_lane    tunnel_table  capstan_encap
===================  ============  ============  ==============
setup at SS          +1.4 ps       +4.6 ps       -45.4 ps
hold, worst corner   +6.3 ps       +8.1 ps       -60.6 ps (FF)
drop VDD / VSS       0.49 / 0.50%  0.60 / 0.62%  1.21 / 1.22%
power (TT, bench)    95.8 mW       159.5 mW      592.2 mW
cell area            11,551 um2    1,415 um2     10,076 um2
===================  ============  ============  ==============

The top's drc check ran 258 rules with no marker beyond the stock ones, and
ir, lvs, clocks, crossings and levels passed again.

======================  =========  ============================================
own check               result     figures
======================  =========  ============================================
verify                  pass       four-state run, equivalence of each level's
                                   final netlist, scan shift of 93, 6 and 438
                                   chains
floorplan-check         pass       9, 10 and 17 passed; 1, 1 and 2 not checked
targets                 fail       lane and table pass; top's hold cells 14.08%
                                   (under 7%), its keep-out, SLVT, channels and
                                   drop pass
flat-timing             fail       setup at SS -22.2 ps (53 ends; table to lane
                                   -3.0 ps on 1), hold at SS and FF in both
                                   modes and every cross-partition group but
                                   table to lane pass
clock-report            fail       insertion 669.6 ps, tap or root to register
                                   385.2 ps, pin to tap 342.1 ps; tap spread
                                   3.6 ps and skew pass
======================  =========  ============================================

Commit 18059a3 (top-101), after this run, meets the insertion and tap spread
targets in the clock report (``runs/top_clock_units.rst``, Partition pins on
the branch ends); it has had no whole sign-off run.

Signoff-1
---------

Run signoff-1 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit
26ed355. It built every level from synthesis to GDS (lane-30, table-27 and top-84), ran the
sign-off command whole on each level in turn, then the project's own checks.
It took 9,394 s (2 h 37 min): about 10 minutes for the three flows, 36
minutes for the lane's sign-off, 15 for the table's, 90 for the top's (drc
alone 37) and 20 for the own checks. The layouts equal those of lane-29,
table-26 and top-80 figure for figure.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS encap_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tunnel_table: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN capstan_encap (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

At the top every check but ``slack`` passes, among them ``rtl`` (the arrays
now in their generate blocks), ``ir``, ``drc`` on the grid of top-61,
``clocks``, ``crossings`` and ``levels``. ``lock`` reads "there is no
../shared/lock, so nothing was compared" in a clone that stands alone;
``signoff lock`` in the working checkout beside the lock folder reads
``LOCK PASS`` (3 of 3 files equal).

The top's open items, from its log::

    fail setup/func/SS: -0.048258 ns (at least 0), u_table/rsp_action[68] to u_lane0/tbl_rsp_action[68];
         4613 of 32350 endpoints miss, by 77.99 ns in all
    fail hold/func/SS: -0.007199 ns, ing_data[111] to g_ingress[0].g_config.u_skid.spare_data[641]; 4 of 32350 endpoints miss
    fail hold/func/TT: -0.038921 ns, u_cfg_decoder.request_data[81]/QN to g_lane_wr[0].data[66]/SI; 2472 of 32350 endpoints miss
    fail hold/func/FF: -0.060928 ns, u_cfg_decoder.request_data[81]/QN to g_lane_wr[0].data[66]/SI; 7428 of 32350 endpoints miss
    (shift mode alike)
    note: timed by the project's Liberty views as given, not flat: encap_lane, tunnel_table

The hold misses come from the top's clock across corners in sign-off's
extraction (``runs/top_pin_registers.rst``, Extraction of the trunk, and
``runs/top_trunk_corners.rst``).

Figures of the three levels:

===================  ============  ============  ==============
figure               encap_lane    tunnel_table  capstan_encap
===================  ============  ============  ==============
setup at SS          +1.4 ps       +4.6 ps       -48.3 ps
hold, worst corner   +6.3 ps       +8.1 ps       -60.9 ps (FF)
drop VDD / VSS       0.49 / 0.50%  0.60 / 0.62%  1.23 / 1.22%
power (TT, bench)    95.8 mW       159.5 mW      592.1 mW
cell area            11,551 um2    1,415 um2     10,054 um2
===================  ============  ============  ==============

The top's drop includes each partition's power at its instances, so each
rail's drop at a partition's worst point is at most the partition's plus
the top's: 1.72% in a lane and 1.85% in the table, against 3%.

Own checks
~~~~~~~~~~

======================  =========  ============================================
check                   result     figures
======================  =========  ============================================
verify                  pass       four-state run, equivalence of each level's
                                   final netlist, scan shift of 93, 6 and 438
                                   chains
floorplan-check         pass       36 passed, 4 not checked
targets                 fail       lane and table pass; top's hold cells 14.04%
                                   (under 7%), its keep-out, SLVT, channels and
                                   drop pass
flat-timing             fail       setup at SS -26.4 ps (2,039 ends, table to
                                   lane -17.8 ps, top to lane -5.9 ps), hold at
                                   FF -9.5 ps (547 top ends); hold at SS, shift
                                   setup and every cross-partition hold group
                                   pass
clock-report            fail       tap spread 15.9 ps, tap or root to register
                                   373.5 ps, insertion 666.2 ps; pin to tap and
                                   skew pass
======================  =========  ============================================

The floorplan check's four items not checked are the routing layers of the
signal wires, which a placed layout does not have yet (every level), and the
top's utilization, for which the specification gives no target.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran afterwards in the same clone on the two
partitions, one at a time (``--out`` folders of their own, so that the
reports of signoff-1 stay):

* ``tunnel_table``: ``SIGNOFF FAIL tunnel_table (not signed off): 26
  passed; failed: mutants`` (876 s). The release draw caught 25 of 30
  mutants over all modules against 85%. The five survivors change only
  action bits 119 to 99 in the SEC-DED correction (``flip[117]``,
  ``flip[101]`` and the syndrome compare in replicas 0, 1 and 3), which the
  lanes never read, so only the table's own bench can see them, and a
  release run counts the top's bench alone. The table's own bench catches
  all five at the same draw (``runs/mutants_coverage.rst``). The control
  draw caught 19 of 20; its survivor is ``reset_n`` stuck at 1 in the
  table's write-valid register, which changes only whether a write cut by a
  reset lands. The interface specification (Reset) lets such a write land
  whole or not at all, so no bench written from it can catch the survivor.
* ``encap_lane``: ``SIGNOFF PASS encap_lane: 27 passed`` (1,898 s), every
  release bar met.

The top's release run was not made: its slack is open, and a release run
allows nothing open, so it could only fail, and it takes 90 minutes.

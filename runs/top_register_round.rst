Top: paths between registers in the last repair stage (top-183 to top-188)
==========================================================================

On top-182 (commit 002a88e, the layout of top-179) every level passed its
whole sign-off run, but the flow's final report at the top read setup -19.3
ps and hold -4.8 ps, and the hand-off model's minimum period at SS was
758.2 ps. On top-168 (commit b326083) they were -18.3 ps, -1.3 ps and 757.3
ps. The final report and the model are written from the router's
extraction, and the last repair stage judges the top on sign-off's. The
runs below start from top-182's routed repair (``eco.odb``) on the
partitions of lane-34 and table-32, and change only the last repair stage
(``tools/signoff_repair.tcl``). Each was built in a worktree of its own.

Cause
-----

The worst paths of the final report run between the egress units'
registers, whose clock runs mostly through the chains of the clock units,
and registers on the tree. The router's extraction gives the cuts no
resistance and puts the tree's registers up to 19 ps earlier than sign-off's
extraction does, while the units' registers move by 1.5 ps. Arrivals of a
rising clock at SS on top-182's final database (early / late, ps):

=============================================  ===============  ===============
register                                       router's         sign-off's
                                               extraction       extraction
=============================================  ===============  ===============
``g_egress[0].u_egress_count.transfer_taken``  536.0 / 619.5    537.5 / 621.0
``g_egress[0].u_egress_count.partial[3][3]``   484.7 / 588.9    503.5 / 609.8
``g_egress[0].u_egress_count.keep_pin[21]``    483.8 / 588.7    502.7 / 609.7
``u_lane0/clk`` (tap)                          242.8 / 302.5    256.0 / 317.0
=============================================  ===============  ===============

Setup out of a unit and hold into it therefore read worse in the router's
extraction:

* Setup. ``transfer_taken`` to ``partial[3][3]`` (the byte counter) reads
  -19.3 ps there and +1.9 ps in sign-off's. Up to top-168 the stage lifted
  every path to 6 ps of setup, and the byte counter kept +7.3 ps. Since
  top-179 the margin is 1 ps, because the ports are read against bounding
  registers, so paths between registers are no longer lifted past it.
* Hold. The scan paths from the tree's registers into the units' registers
  read up to 18 ps tighter. The stage's room trim steps hold cells down on
  sign-off's reading: ``hold30506`` into ``transfer_taken``'s SI went from
  HB4 to HB3 and ``hold30163`` from HB4 to HB2, and the final report read
  -4.8 and -1.3 ps there. ``hold45003`` (-2.6 ps) kept its size.

Over all 13,248 hold cells of top-182, sign-off's extraction leaves more
hold than the router's at the median by 0.5 ps, by more than 2 ps at 1,432
cells and by more than 8 ps at 12.

Runs
----

"Stage" is the stage's own last reading (setup, with ports eased where the
run eased them, and hold), "final" the flow's final report.

=======  ============================================  ================  ===============
run      change (against top-182's stage)              stage setup /     final setup /
                                                       hold (ps)         hold (ps)
=======  ============================================  ================  ===============
top-183  every round repairs setup to 6 ps with the    -12.7 / +1.0      not read
         ports' maximum delays 5 ps shorter            (ports -17.7)
top-184  183 + the trim counts the router's            -1.1 / -7.5       -21.5 / -1.0
         extraction where it reads tighter
top-185  the trim of 184 alone                         -2.6 / -7.7       -21.5 / -1.0
top-186  184 with the difference counted beyond the    -1.0 / -7.7       -21.5 / -1.0
         2 ps hold margin
top-187  a last round of threshold voltages alone, on  +1.0 / +0.9       -13.3 / +2.0
         top-182's final database of the stage
top-188  the rounds of top-182, then the round of      +1.0 / +0.9       -13.3 / +2.0
         top-187 (commit 9a4f36a)
=======  ============================================  ================  ===============

* Top-183 took 33 RVT cells to LVT in its first round (7 in top-182), and
  each later round that rerouted lost setup on the ports (-15.1, -13.5 and
  -16.7 ps) and was taken back. The final report of top-183 was not kept.
* With the router's reading in the trim (top-184 to top-186), the first
  round took out 51 to 66 hold cells where top-182 took out 1,037, and every
  later reading missed hold by 7.5 to 7.7 ps in sign-off's extraction, which
  the round of hold repair alone did not mend. That miss was not traced
  further. Those runs end with 11.0 to 11.1% of the cell area in the
  repairs' own hold cells, against 10.21%.
* Top-187 and top-188 end on the same figures and the same swaps, so the
  rounds of top-188 equal top-182's (its readings 1 to 8 are top-182's).

Mend
----

The rounds stay as they are. One more round changes threshold voltages
only, so that the wires, and both extractions with them, stay as they are:

* With the ports' maximum delays shortened by the difference of the margins
  (5 ps), so that ports keep aiming at 1 ps, cells on paths short of
  ``TOP_SIGNOFF_ECO_REGISTER_MARGIN`` (6 ps, top-168's margin) take their
  LVT twin and then their SLVT twin where hold keeps 2 ps. Hold cells and
  clock drivers keep their masters.
* The router's extraction is made in the session, as the final stage makes
  it, and each LVT hold cell between registers (no port at either end of
  its worst hold path) that it reads below 2 ps takes its RVT twin, where
  sign-off's setup, less what the swap costs, keeps 6 ps.
* The round is judged as the others are and is taken back if it loses.

Top-188's stage log::

    Sign-off parasitics, reading 8: setup -0.9 ps, hold 0.9 ps.
    Paths between registers: 14 of 21 RVT cells take the LVT twin, 50 of 412 LVT cells the SLVT twin.
    Paths between registers: 11 of 11 LVT hold cells below the hold margin on the router's extraction take the RVT twin.
    Sign-off parasitics, reading 9: setup 1.0 ps, hold 0.9 ps.

Its final report::

    setup_wns_ps         -13.3
    hold_wns_ps          2.0
    g_egress[0].u_egress_count.partial[0][3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1178.0 1191.3  -13.3 (VIOLATED)

Before and after
----------------

Top-188 was built with ``make top-final THREADS=4`` in a worktree of the
scripts of commit 9a4f36a. Its own checks there were ``make flat-timing``,
``make targets-top``, ``make clock-report`` and ``make handoff``, and
sign-off's slack was ``signoff run signoff/capstan_encap.toml --only
slack``.

==========================================  ==============  ==============
figure                                      top-182         top-188
==========================================  ==============  ==============
flow's final setup / hold at the top (ps)   -19.3 / -4.8    -13.3 / +2.0
hand-off model, minimum period at SS        758.2 ps        752.3 ps
  at TT and FF                              555.4, 542.6    553.1, 542.6
flat setup at SS, the top's own ends        -0.1 ps         +1.0 ps
flat setup, the table into the lanes        +3.3 ps         +12.6 ps
flat hold at SS / FF                        +1.8 / +0.9     +1.8 / +0.9
sign-off slack, setup at SS / hold          +0.9 / +1.3     +2.0 / +1.3
hold cells (``make targets``)               12.59%          12.59%
SLVT share of the top's cells               0.3%            0.4%
clock report (spread, insertion, skew)      6.5, 626.1,     6.5, 626.1,
                                            54.1 ps         54.1 ps
==========================================  ==============  ==============

The swaps of hold cells keep their size, so the hold cells' area is
unchanged. The whole sign-off runs of the result are signoff-5
(``make_signoff.rst``).

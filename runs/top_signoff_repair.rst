Top: hold cells, and repair on sign-off's parasitics (top-151 to top-168)
=========================================================================

Top-150 (commit 742dde3) kept every top net within M7 and reached every
sign-off check, but missed setup at SS by 34.3 ps on 148 ends and hold at FF
by 7.6 ps on 61, and its hold cells were 18.93% of the top's cell area. The
runs below start from top-150's layout and partitions (lane-33, table-31,
whose sources are unchanged). Each was built in a worktree of its own from
the placement or the tree step on; sign-off rows are ``signoff run
signoff/capstan_encap.toml --only slack``.

Where the hold cells stood
--------------------------

A census of top-150's hold cells, walking from each cell to the port or
register that drives its path and to the pin that it feeds, gave by area:

* the ingress inputs (``ing_data``, ``ing_keep``, ``ing_meta``) into the
  ingress skids, about 43%;
* the egress skids' entries into the output select ahead of ``egr_data``
  and ``egr_keep``, about 24%, with a string on each of the two entries' wires
  of every bit;
* scan shift paths, 11.7%: the top's chains were stitched by location, so
  a chain stepped between the two gated entries of each skid at almost every
  flop, and such a path shares only the tree above the gates.

Top-151 follows the clock gates with the chains, as the lane does, keeps the
egress entries' output nets free of hold cells so that one string behind the
select serves both entries, and gives the table's tap the smaller BUFx12f
(its registers stood 7 to 13 ps after the lanes'). The hold cells fell to
16.68%.

On top-151's routed wires, 8,000 hold cells stood on paths that could spare
them, many with 35 to 190 ps of hold at FF: they are laid in the tree step,
on estimated wires, before the routed trim moves the units' clocks. The
routed repair now takes out each hold cell whose paths keep a margin
without it, widest room first, and steps the others down to smaller hold
cells where the margin holds (``flow/scripts/hold_trim.tcl``). At 15 ps
(top-157) the share was 13.90%, with the steps (top-158) 13.74%, at 8 ps
(top-162) 13.25%.

Two extractions
---------------

Sign-off extracts the top in OpenROAD with the kit's rules and cut
resistances. The router's own extraction, which the flow's repair reads, priced
the long wires 10 to 20% lighter (the trunk's branches 12.4 against 14.9 fF
on top-150), and none of its options (coupling reach, context depth,
threshold, its older engines) came closer. On top-158, the router's timer read
sign-off's setup and hold when given sign-off's parasitics::

    the router's extraction    setup -25.7 ps   hold -3.0 ps
    sign-off's parasitics      setup -28.2 ps   hold -7.4 ps
    sign-off (--only slack)    setup -28.0 ps   hold -7.4 ps

and one repair on that reading, with no routing, took setup to -2.0 ps and
hold to +3.2 ps. The top therefore has a last stage
(``tools/signoff_repair.tcl``) that writes its DEF, extracts it in OpenROAD
as sign-off does (``flow/scripts/signoff_parasitics.tcl``), repairs setup
(with LVT twins for RVT cells short of the margin) and hold against that
reading, routes the changes and reads again, for up to three rounds. A
round whose lesser slack ends worse is taken back with its wiring: in the
first version (top-161) a second round of six hold cells rerouted its
neighbours and took setup from -3.3 to -25.5 ps.

The reading of the stage and sign-off's agree on paths between registers
(top-164: -1.3 and -1.2 ps). On port paths sign-off reads 2 to 4 ps worse
(top-162: +1.5 and -2.3 ps; top-165: +0.3 and -1.9 ps), because sign-off
times each corner in a session of its own, and the constraints then take
another register as the reference of the port budgets than in the stage's
session with both corners. The stage aims at 6 ps of setup and 3 ps of hold
for that; its repair did not reach the setup aim on these paths.

Runs
----

Flow figures are the final report (the router's extraction); sign-off figures
are its setup at SS and hold at every corner. Hold cells are ``make
targets``.

=======  =================================================  ===============  ===============  ======
run      change (against the run named)                     flow setup /     sign-off setup   hold
                                                            hold (ps)        / hold (ps)      cells
=======  =================================================  ===============  ===============  ======
top-150  (commit 742dde3)                                   -34.0 / -3.2     -34.3 / -7.6     18.93%
top-151  chains by clock gate, egress hold behind the       -26.3 / -6.7     -30.1 / -5.6     16.68%
         select, table tap BUFx12f
top-152  151 + port buffers BUFx2, ingress select outputs   global route: 408 over capacity
         free of hold cells, routed repair without BUFx2
         and BUFx3
top-153  151 + ingress select outputs free, routed repair   -50.2 / -8.8
         without BUFx2 and BUFx3
top-154  151 + ingress select outputs free                  -40.8 / -8.6                      (14.60%)
top-155  154 + south input roots on the south risers        -131.4 / -6.6
top-156  151 + port buffers BUFx2, tree-step hold margin 5  global route: 406 over capacity
top-157  151 + hold cells with room out (15 ps)             -26.4 / -6.7                      13.90%
top-158  157 + smaller hold cells, chain wires padded       -25.7 / -3.0     -28.0 / -7.4     13.74%
top-159  158 + two routed rounds at 10 ps of setup          -25.5 / -3.1
top-160  158 + input port buffers BUFx2 in the tree step    -162.4 / -2.2
top-161  158 + rounds on sign-off's parasitics (3 ps)       -18.1 / -3.1     -1.8 / +3.3      13.85%
top-162  161 + room margin 8 ps                             -20.8 / -3.2     -2.3 / +3.1      13.25%
top-163  162 + routed hold margin 5 ps                      (stage read -12.9 / +3.2)
top-164  162 + stage margin 6 ps                            -21.2 / -3.2     -1.2 / +6.3      13.36%
top-165  162 + setup aim 6 ps, LVT twins, speed priced      -20.1 / -3.3     -1.9 / +3.1      13.24%
         higher
=======  =================================================  ===============  ===============  ======

* Top-152 and top-156 overflowed global routing at the south strip's west
  end and in the north strip at lane 1's drop: BUFx2 port buffers spread the
  pins' cells. Top-160 gave the input ports BUFx2 in the tree step only, and
  the legaliser's moves left a chain step from lane 3's ingress skid to the
  reply stage at -162 ps.
* Keeping the ingress skids' select outputs free of hold cells (top-153,
  top-154) moved the padding ahead of the fork, but the repair then padded
  the spare registers' own paths as well: more cells, and setup 14 ps worse.
* The routed repair without BUFx2 and BUFx3 (top-153) lost 24 ps: it had
  used them to take loads off drivers, not only on the long wires.
* The south input roots on the south risers (top-155) share their clock
  with the units around them, but the egress control registers then missed
  input setup by 58 ps.
* The chains by clock gate step across the die where the sequence of gates
  does, and in ``func`` sign-off times those shift paths at 740 ps: -20 ps
  in top-151 on a step into the reply stage. The stage on sign-off's
  parasitics repairs them.

Top-165's sign-off misses (setup at SS, 18 ends)::

    fail setup/func/SS: -0.00191 ns, ing_data[298] to
    g_ingress[0].g_config.u_skid.out_data[298]; 18 of 32362 endpoints miss

Those are inputs, which the stage read 2.2 ps better than sign-off. Top-166
(not kept) was main's build of top-165. Top-167 sets the units that take
only inputs 1% (about 5.6 ps) behind the partitions' mean at SS, still 5%
ahead at FF, and passes::

    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.002741 hold_slack_ns=0.00321

Its hold cells are 12.95% of the top's cell area.

Top-168 and the whole run
-------------------------

Top-168 is ``make top-final THREADS=8`` on main at commit c57928d; its
final DEF equals top-167's. The CI dry run ci-24 (commit 080c4d4, a clean
clone with an empty home) ended with exit 0 in 1,471 s, and its routed
partitions and top equal lane-33, table-31 and top-168.

The project's own checks on top-168:

============================  =====================================================
check                         result
============================  =====================================================
verify                        pass (four-state run, equivalence of every level,
                              scan shift of all 438 chains)
floorplan-check               pass (36 items)
clock-report                  pass: tap spread 6.5 ps, insertion 625.9 ps, skew
                              54.0 ps, 38.1 ps among the top's registers
handoff (handoff-6)           pass: every port of the model within 5 ps of flat
                              timing, minimum period 757.3 ps at SS (model), 758.5
                              ps (flat)
targets                       top hold cells 12.95% (listed); every other target
                              passes
flat-timing                   every group between levels passes (the table into
                              lane 0 +10.0 ps); the top's own ends miss: setup
                              -6.8 ps at SS on 34 egress outputs, hold -9.8 ps at
                              FF on 899, and -4.7 ps at SS on 3 inputs (listed)
============================  =====================================================

Flat timing counts the port budgets from the register nearest the mean of
every register, the lanes' included, whose clock path has its own early and
late spread, and it reads the egress outputs' window about 10 ps narrower at
each corner than sign-off's top run does. The same outputs miss setup at SS
and hold at FF there, so padding alone cannot mend them.

``signoff run signoff/capstan_encap.toml --record -j 8`` on top-168
(commit b326083), with lane-33 and table-31, took 7,523 s, partly beside
the CI dry run, and reached every check::

    SIGNOFF PASS capstan_encap: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: ... cell_area_um2=9961.4 ... setup_slack_ns=0.002741
    hold_slack_ns=0.00321 timed_endpoints=70232

``clocks`` puts the port registers within 36.5 ps of the mean at FF (37
allowed), ``ir`` reads 1.19% on VDD and VSS, and ``drc``, ``lvs``,
``routing``, ``gatesim`` (24 of 24), ``mutants`` and ``levels`` pass.

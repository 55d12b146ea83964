Top: port references in the last repair stage (top-169 to top-181)
===================================================================

Top-168 (commit b326083) passed the top's whole sign-off run, but flat
timing missed hold on the top's own ports: -9.8 ps at FF on 899 egress
outputs and -4.7 ps at SS on three inputs of lane 0's configuration skid,
while the same egress outputs missed setup at SS by 6.8 ps. The runs below
start from top-168's tree and routing on the partitions of lane-33 and
table-31, whose sources are unchanged, and change the last repair stage
(``tools/signoff_repair.tcl``) and, in two trials, the clocks of the
egress control registers. Each was built in a worktree of its own. Flat
rows are ``make flat-timing``, sign-off rows ``signoff run
signoff/capstan_encap.toml --only slack``, and "stage" the last repair
stage's own reading at its end.

Cause
-----

Every port budget counts from the register that the SDC finds nearest the
mean clock arrival (``at_mean_arrival``). That is another register in
every session, and its own early and late arrivals set the port windows.
On top-168's final database (ps):

==================================  ================================  =============  =============
session                             reference register                SS early/late  FF early/late
==================================  ================================  =============  =============
last repair stage, both corners     ``data_stage[6]``                 514.2 / 606.0  357.5 / 422.4
sign-off's top at FF                ``g_egress[0]...packet_early``    514.0 / 611.6  357.6 / 429.2
flat timing at SS                   ``g_egress[3]...data[46]``        501.0 / 612.0  363.7 / 447.2
flat timing at FF                   ``u_lane0/u_ingress.out_data``    --             357.9 / 435.6
==================================  ================================  =============  =============

The stage's session of both corners takes a register of the top whose
early and late arrivals lie closer together than those of the registers that
the one-corner sessions take. Against flat timing its reading was 13.2 ps kinder
on the egress outputs' hold at FF (late arrival 422.4 against 435.6), on
their setup at SS and on the inputs' hold at SS (early arrival 514.2
against 501.0). The stage therefore left ``egr_keep[5]`` with 3.4 ps of hold
where flat timing read -9.8 ps, and ``out_data[641]`` of lane 0's
configuration skid with 8.6 ps where flat timing read -4.7 ps.

The windows themselves were wide enough. For each egress output, setup at
SS plus 2.2 times hold at FF (an LVT hold cell's ratio of delays) was 46 ps
at the median in flat timing of top-168, and below zero on 7 of 2,312.
The worst paths start at the output selects' registers, which take
``egr_ready`` and stand in the south input units (for ``g_egress[0]`` 31 to
39 ps ahead of the lanes' mean at FF and up to 23 ps behind it at SS).

Mend
----

The stage now reads the ports against registers of the top that bound the
references of flat timing and of sign-off's sessions of the top
(``flow/scripts/port_bounds.tcl``). At every reading it writes the top's
netlist and runs four sessions side by side
(``flow/scripts/port_reference.tcl``): flat, with the partitions' routed
netlists and parasitics, in the router's timer as flat timing runs, and the
top alone in OpenSTA as sign-off runs it, at SS and at FF. For each kind of
port delay it then takes the top register whose arrivals bound the earliest
early or the latest late of those references at both corners, with the least
excess at the corners where that delay binds (input minimum delays at both,
input and output maximum delays at SS, output minimum delays at FF), and
reads the SDC again with the port delays counted from it. Where no register
bounds exactly the delay moves by the shortfall. On top-168's database that
reading gave flat timing's figures on the worst ends to 0.1 ps (-9.8, -6.7
and -4.7 ps).

With the ports read that way, the margins that covered the difference
between the stage's session and sign-off's shrink to 2 ps of hold and 1 ps
of setup (they were 3 and 6). Each round first takes out hold cells whose
paths keep 4 ps without them, on the stage's own parasitics, and a round
taken back is followed by one of setup repair alone, then one of hold repair
alone, before the stage gives up.

Runs
----

=======  ==========================================  ==============  ==============  ==============  ======
run      change (against the run named)              stage setup /   flat setup at   sign-off setup  hold
                                                     hold (ps)       SS / hold at    / hold (ps)     cells
                                                                     SS, FF (ps)
=======  ==========================================  ==============  ==============  ==============  ======
top-168  (commit b326083)                            +2.7 / +3.2     -6.8 / -4.7,    +2.7 / +3.2     12.95%
                                                     (own reference) -9.8
top-169  168 + ports against bounding registers,     -10.8 / +0.4    -12.0 / +4.4,
         bounds from the first reading                               -0.3
top-170  169 + margins 1 and 1 ps                    +1.0 / +1.1     -0.5 / +0.6,    -2.2 / +0.5     13.35%
                                                                     +0.0
top-171  170 + input units on the mean at SS         -12.9 / -4.7
top-172  170 + bounds kept over all readings         -5.9 / +0.5
top-173  172 + routed room margin 5 ps               -21.8 / -0.1
top-174  172 + top alone in OpenSTA, five rounds     -7.7 / -1.1
top-175  174 + setup margin 2 ps                     stopped in round 3 (-10.7 / -1.6)
top-176  174 + egress control units 8% behind at FF  stopped (-46.1 / +0.6 after round 2)
         and 6% at SS, room trim in each round
top-177  176 with 4% and 3%                          stopped (-26.0 / +0.2 after round 2)
top-178  174 + room trim, bounds of each reading     -1.0 / -0.1
         alone, setup or hold alone after a loss
top-179  178 + hold margin 2 ps                      -0.9 / +0.9     -0.1 / +1.8,    +0.9 / +1.3     12.59%
                                                                     +0.9
top-180  179 + setup repaired at 6 ps, rounds judged  stopped in round 4 (-14.9 / +1.0)
         at 1 ps
top-181  179 + a last round of setup repair at 8 ps,  -0.9 / +0.9 (the round read
         kept only where the lesser slack holds      -19.6 / +0.9 and was taken back)
=======  ==========================================  ==============  ==============  ==============  ======

* Top-169 read the references once, on the first reading. The last round
  moved the registers nearest the mean, and flat timing's reference at SS
  stood 1.6 ps earlier at the end (top-170), so the bounds are now taken
  again at every reading.
* Top-170 passed flat hold, but sign-off's session at SS took a register
  whose late arrival stood 3.5 ps beyond the bound that the router's own
  session of the top alone had given, and missed input setup by 2.2 ps on
  29 ends. The helper of the SDC takes the mean otherwise in the router than
  in OpenSTA, so the top alone is now read in OpenSTA.
* Top-171 set the input units on the partitions' mean at SS (the 1% lag of
  commit c57928d taken out): the configuration skid's hold gained, its
  setup and the data skids' setup lost more.
* Top-176 and top-177 moved the egress control registers later at both
  corners, to open the outputs' window at FF. The stage's first reading
  then missed setup by 142 and 122 ps (the paths were not read), and
  neither run came back within reach.
* Bounds kept over all readings (top-172, top-174) and a setup repair aimed
  at 6 ps while the rounds are judged at 1 ps (top-180) converged worse
  than the bounds of each reading. A last round of setup repair at 8 ps
  after the rounds of top-179 (top-181), to lift the paths between
  registers, rerouted enough to take the ports' setup to -19.6 ps and was
  taken back, so its layout is top-179's.

Top-179
-------

Top-179 is ``make top-final THREADS=8`` on main at commit d497306; its final
DEF equals that of the worktree build. The stage's readings::

    reading 1: setup -26.2 ps, hold -12.9 ps
    round 1: 1037 of 11021 hold cells with room taken out
    reading 2: setup -19.5 ps, hold 0.2 ps
    reading 3: setup -14.4 ps, hold 1.6 ps
    reading 4: setup -0.9 ps, hold 0.9 ps
    round 4 (whole) taken back, round 5 (setup) taken back
    reading 8: setup -0.9 ps, hold 0.9 ps

The project's own checks on top-179:

==================  ==========================================================
check               result
==================  ==========================================================
flat-timing         hold passes at SS (+1.8 ps) and FF (+0.9 ps) in both
                    modes; setup at SS -0.1 ps on 3 egress outputs of
                    ``g_egress[0]`` (listed); every group between levels
                    passes, the table into the lanes by 3.3 ps
targets             top hold cells 12.59% (listed), SLVT 0.3%, drop 0.99%
                    on VDD; the partitions as before
clock-report        tap spread 6.5 ps, insertion 626.1 ps, skew 54.1 ps,
                    38.0 ps among the top's registers
handoff             every check passes; the model's minimum period is
                    758.2 ps at SS (flat 759.4 ps), against 757.3 ps on
                    top-168
floorplan-check,    pass
equiv-top,
scan-shift-top
==================  ==========================================================

The model is written from the router's extraction, where the worst path
between registers is ``g_egress[0]``'s byte counter (-19.3 ps in the flow's
final report). Sign-off reads that path at +2.0 ps (+7.3 ps on top-168): at
1 ps the stage's setup margin no longer lifts it, so the model's minimum
period is 0.9 ps longer than top-168's.

``signoff run signoff/capstan_encap.toml --record -j 8`` on top-179 (commit
d497306) reached every check in 6,830 s::

    SIGNOFF FAIL capstan_encap (not signed off): 28 passed; failed: levels
    figures: ... cell_area_um2=9918.4 ... power_mw=51.188 ...
    setup_slack_ns=0.000929 hold_slack_ns=0.001253 timed_endpoints=70232

``slack`` passes setup at SS by 0.9 ps and hold by 1.3 ps (at TT; 2.3 ps at
FF, 3.0 ps at SS), ``clocks`` puts the port registers within 36.6 ps of the
mean at FF (37 allowed), ``ir`` reads 1.19% on VDD, and ``routing`` (no net
above M7), ``drc``, ``lvs``, ``gatesim`` (24 of 24), ``mutants`` and
``coverage`` pass. ``levels`` failed on both partitions: "no run of its own
has judged this GDS". The build that held lane-33's and table-31's whole
runs was not on this machine, so the partitions were built again from their
unchanged sources and the top on them, and no whole run of the partitions
was made on that build. The power figure counts the top's own cells only for
the same reason, so the run's figures were not committed to
``runs/signoff.csv``, which keeps top-168's. Whole runs of the lane (about
5,200 s) and the table, and then the top's ``levels`` check, are left for
the next session.

The trunk in sign-off's extraction, and trials on top-101
=========================================================

This record compares the top's clock arrivals in sign-off's extraction with
those in the flow's, on one database, and gives three trials on the layouts
of top-101 (commit 18059a3) that were not kept. Each figure names the
database and the parasitics it was timed with.

Sign-off's hold misses at FF
----------------------------

Run signoff-2 (top-99, equal to top-98) missed hold at FF on 6,793 ends. Its
``timing/func/FF/sta.tsv`` sorts them by the kind of path:

=================================================================  =======
ends that miss hold at FF (func)                                   count
=================================================================  =======
from ``ing_data`` into the ingress skids                           4,098
from ``ing_keep``                                                  768
from ``ing_meta``                                                  512
from ``egr_ready``, ``ing_valid``, ``ing_last`` and ``rst_n``      69
register to register, D pins                                       1,071
register to register, scan inputs (SI)                             275
=================================================================  =======

The input ends miss by 11.5 to 34.8 ps (median 22.1 ps). The worst path of
the run, -60.6 ps, runs from the decoder's registers under its early root
(``clock_root_west``) into a scan input of lane 1's ingress skid.

One database, two extractions
-----------------------------

Sign-off's database of signoff-2 (``layout/final.odb``) was timed in
OpenROAD with the sign-off's cell views, the partitions' views and the
committed constraints, once with sign-off's parasitics
(``parasitics/SS.spef`` and ``FF.spef``) and once with the flow's
(``final.spef`` of the same run), derates off, one corner a session.
Mean clock arrival of each group (ps):

==============================  ======  ========  ======  ========
group                           SS      SS        FF      FF
                                flow    sign-off  flow    sign-off
==============================  ======  ========  ======  ========
lanes' taps (mean of four)      323.9   370.3     207.3   283.1
table's tap                     320.5   385.1     210.2   307.7
``clock_root_west`` (decoder)   270.9   281.2     166.5   201.3
decoder's registers             612.9   636.7     373.7   424.4
ingress skids (lane 0 config)   608.3   670.8     373.4   472.8
egress skids (lane 0)           606.7   664.9     374.2   470.2
counters                        608.7   670.5     388.5   486.8
reply merge                     606.5   665.5     378.3   475.1
==============================  ======  ========  ======  ========

In sign-off's extraction every register behind the trunk's branches and
risers comes 56 to 69 ps later at SS and 95 to 104 ps later at FF, the
partitions' taps 46 to 65 ps (SS) and 76 to 98 ps (FF) later, and the
decoder's early root, which leaves the trunk before its long wires, only
24 ps (SS) and 51 ps (FF) later. The shift is the trunk's long wires: on
``clock_trunk_west_out`` sign-off's extraction has single resistors of 580,
940 and 1,046 ohm (3,864 ohm in all) where the flow's has 30 segments of
17 to 48 ohm (1,141 ohm). The kit's extraction rules give each layer one
width (M7: 0.032 um), and sign-off prices the trunk's 0.16 um wires at it.

What it does to the paths:

* A port's budget counts from the reference register and a port path gets
  no reconvergence credit, so the 5% derates act on the whole clock paths,
  which are 100 ps longer at FF: about 10 ps more hold to find on every
  input. The reference (``at_mean_arrival``) is an ingress register in both
  runs, but the ingress registers of the other lanes now stand up to 20 ps
  after it. Path ``ing_data[96]`` to ``g_ingress[0].g_config`` spare data:
  +1.9 ps at FF on the flow's parasitics, -34.8 ps on sign-off's.
* The decoder's registers stand about 47 ps early against the rest at FF,
  and their scan and data paths into the skids lose that as hold: the
  path of -60.6 ps passes with +6.6 ps on the flow's parasitics.

Trial top-102: a trunk of the least width
-----------------------------------------

Top-102 is top-101 with ``TOP_TRUNK_WIDTH`` at 0.032 um, from the tree step
on, so that both extractions see the same wire. The flow's figures and the
clock report:

=====================  ========  ========  =======
figure                 top-101   top-102   limit
=====================  ========  ========  =======
taps (ps)              309.2 to  329.6 to  --
                       321.4     363.8
tap spread             12.2      34.3      15
insertion              648.7     692.1     650
setup WNS (flow)       -20.0     -52.0     --
hold WNS (flow)        +0.8      -59.4     --
hold cells             13.27%    14.13%    7%
=====================  ========  ========  =======

A trunk built of least-width wire on the same repeaters misses insertion by
42 ps and the tap spread by 19 ps; in sign-off's extraction the 0.16 um
trunk of top-101 reads much as this one does (taps 370 to 385 ps at SS).
The trial was not kept. Meeting 650 ps with least-width wire would take a
new trunk (shorter repeater steps, and parity of inverters along each arm),
which was not tried.

Trial: LVT twins chosen by flat timing
--------------------------------------

Flat timing of top-101 misses setup at SS by 29.4 ps on 64 top ends: the
egress skids' select registers to ``egr_data`` (through the select fan-out,
an OAI22, an RVT hold cell of about 39 ps and an RVT BUFx2 port buffer of
about 58 ps) and ``egr_ready`` into the skids' control registers. The top's
flow does not see the ``egr_data`` ends: with the partitions as views its
reference register is another, and its worst ends are the ``egr_ready``
ones (-20.0 ps).

In a flat session (the flow's extraction, lanes and table as netlists) each
top RVT cell on a failing path took its LVT twin, which keeps the footprint
and the wires:

* 197 swaps (84 of them hold cells): setup at SS -29.4 -> -7.8 ps, every
  ``egr_data`` end passing; hold at FF +2.1 -> -8.0 ps (ingress inputs).
* Swaps on any path with under 5 ps of hold at FF taken back (121): 76
  swaps, setup at SS -23.1 ps on the ``egr_ready`` control ends alone, hold
  at FF +2.1 ps (func and shift).

No stage of the flow applies these swaps yet: the flow's own repair judges
the ports against its own reference, and a flat pass on the routed database
is the open step.

Trial top-103: the egress control RTL on main
---------------------------------------------

The egress skid's control of branch ``trial-egress-ready`` (``egr_ready``
only selects between next states at the last gate) on the layouts of main
(commit ab4aa97). The top's bench passes with it (``signoff run ... --only
bench``: 15 of 15). In the flow the egress control ends leave the worst
list, but setup misses by 134.4 ps on counter 3 of lane 0 (the egress byte
count, whose bits the placer spreads from the north strip towards the
egress skids, y 296 to 434 um) and by up to 127.1 ps from the decoder's
opcode register into ``reply_data`` (ten ends miss); the clock report's tap
spread reads 17.9 ps. In top-101 the same counter's bits already spread
from y 26.5 to 412.3 um and met timing by chance of placement. The RTL
change waits for a placement of the counters that keeps each counter's
bits together (the event register for the egress byte count is the only
stage between the egress skid and the adder).

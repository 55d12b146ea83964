Lane rate, lane 0's hold, ports in reset and the trunk on M8 and M9
===================================================================

One layout run carries four changes: the lane's body credit (commit
211693e), lane 0's pin held for a request only between packets (e957f83),
every ready that faces a port closed while the logic behind it resets
(06815d6), and the top's clock trunk on M8 and M9 at their least width
(6ae2845, trials top-105 to top-112 in ``top_trunk_extraction.rst``). The
commit messages give each bug and the test that failed before the change.
Lane-33 is the lane of commit 1b83cbc, table-31 the table of the same commit
(its layout equals table-27), top-113 the top of that commit in a build of
its own and top-116 the same in the main build, equal to top-113 figure for
figure.

The lane
--------

The body credit grows from 11 to 14 beats (the plan, Body FIFO depth), and
the lane's ``running`` register now also takes its reset pin. The lane's
flow (``make lane``):

====================  ========  ========
figure                lane-32   lane-33
====================  ========  ========
synthesis cells       52,159    55,408
synthesis registers   19,103    20,834
routed cells          66,480    69,876
utilization, routed   54.9%     57.2%
setup WNS (final)     +0.7 ps   +2.4 ps
hold WNS (final)      +2.2 ps   +2.9 ps
hold cells            3.80%     3.31%
skew in the lane      35.1 ps   46.7 ps
====================  ========  ========

The routed utilization lies within the floorplan check's bound of 54 to 58%
for a routed lane, 1.2 points over the 56% target, and the placed one at
55.5% under it.

The top
-------

The top takes the new trunk and the new RTL (top-113). Its clock report
meets every limit::

    tap spread                       4.7 ps  limit   15.0 ps  pass
    insertion, pin to tap          244.3 ps  limit  324.0 ps  pass
    insertion, tap to register     325.1 ps  limit  326.0 ps  pass
    insertion, pin to register     567.9 ps  limit  650.0 ps  pass
    skew overall                    59.9 ps  limit  120.0 ps  pass
    skew in top                     29.1 ps  limit   60.0 ps  pass

Sign-off's slack check (``--only slack``) now passes setup in every mode and
corner, by +0.6 ps at SS. Hold misses on the top's data inputs:

=======  =============  ========================================
corner   worst hold     ends that miss (func, shift)
=======  =============  ========================================
SS       -87.8 ps       694, 699
TT       -77.0 ps       2,085, 2,090
FF       -75.3 ps       5,472, 5,477
=======  =============  ========================================

The worst path at SS runs from ``ing_data[100]`` into the spare register of
lane 0's ingress skid. The input's minimum delay counts from the reference
register, a register of lane 1's skid that hangs on lane 2's north gate root
(0.4565 ns, early derate), and the capture register hangs on lane 1's north
gate root behind two delay buffers and its skid's clock gate (0.5591 ns, late
derate). A port path gets no reconvergence credit, so about 50 ps of the gap
is the 5% derates on the two whole clock paths and the rest the two gated
trees. The flow reads the same ends (flat timing: -83.4 ps at SS and
-78.1 ps at FF, all on the top). At the tree step the hold repair found
14,295 ends and stopped at its buffer limit (13,449 of 13,571 buffers), and
the routed repair's rounds that mended hold lost setup and were taken back::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 13449 buffers, because its limit is 13571.

Trials not kept
---------------

* top-114: the merged RTL on the trunk of top-101 (0.16 um wires on M6 and
  M7). Flow setup -48.0 ps, hold +1.6 ps, hold cells 10.35%. Sign-off:
  setup -63.2 ps (4,294 ends, the table into lane 0), hold -43.5 ps at FF
  (6,817 ends) and -5.4 ps at SS, worst from lane 1's ``egr_data`` into the
  egress skid.
* top-115: top-113 with the tree step's hold repair allowed 40% of the cells
  as buffers. Hold met in the flow (+0.2 ps after the routed repair), but
  setup fell to -80.0 ps on ``ing_valid``, ``egr_ready`` and the decoder's
  reply path, with hold cells at 15.71%. Sign-off was not run.

Top-113 was kept: sign-off's setup passes, and the flow's extraction and
sign-off's read the trunk alike, so the ``tool:`` row of the earlier trunk
goes. The hold miss stays open with its figures in ``signoff/pending``.
What is left to try is below the trunk: the ingress skids' gated trees
brought to the reference register, or the reference register itself.

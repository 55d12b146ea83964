Pin registers of the top's counters
===================================

Run top-62 (main's code after the grid change) read -212.6 ps of setup in
the flow and -208.0 ps in flat timing, on 2,309 ends. The worst paths all ran
from ``ing_valid`` into the ingress counters' first register::

    ing_valid[2] (in)                    1017.8
    hold49070/Y (HB4xp67)         114.1  1131.9
    input2571/Y (BUFx4f)           31.8  1163.6
    remap28260/Y (AND2x6, 34 loads) 47.1 1210.8
    rebuffer18685/Y (BUFx6f)       53.3  1264.1
    _51553_/Y (AND2x2)             41.9  1306.0
    hold36735/Y (HB3xp67)          78.6  1384.6
    hold49076/Y (HB3xp67)          82.4  1467.0
    g_ingress[2].u_ingress_count.keep_taken[29]/D
    slack (VIOLATED)                     -208.0

Cause
-----

The counter took ``keep_taken <= transfer ? keep : '0``, so the transfer
term (``ing_valid`` and the registered ready) fanned out to 64 AND gates
before the register. Every input also has a minimum delay of 0 against the
register at the mean clock arrival, which shares no clock path with the
counter's register, so hold at FF needs 40 to 60 ps of path on each pin. The
hold cells came on top of the fan-out logic, and the routed repair, which
mends hold first, put three of them on this path.

Fix
---

The first stage now takes ``keep``, ``last`` and the transfer bit as they
are, and the keep bits are gated by the registered transfer ahead of the
group sums in the second stage. The counts keep their latency of three
cycles. The egress counter gets the same structure, since ``egr_ready``
enters its transfer term.

Results
-------

==================================  ==================  ==================
figure                              top-62              top-80
==================================  ==================  ==================
flow setup at SS                    -212.6 ps           -24.4 ps
flow hold                           -2.5 ps             -9.4 ps
flat setup at SS                    -208.0 ps           -26.4 ps (2,039 ends)
flat table to lane                  -121.3 ps           -17.8 ps
flat hold at FF                     -2.4 ps             -9.5 ps (547 ends)
hold cells of the top's cell area   14.13%              14.04%
taps                                339.3 to 356.1 ps   324.0 to 339.9 ps
tap spread                          16.8 ps             15.9 ps
insertion, pin to register          672.2 ps            666.2 ps
==================================  ==================  ==================

The worst flow path of top-80 runs from the decoder's request registers to
the reply stage over six slew buffers of BUFx2 and BUFx3 that the routed
repair laid along the west column, and the next from ``ing_data`` into the
ingress skids behind hold cells.

``signoff run --only rtl,equiv`` passes on top-80. ``--only slack`` reads
setup -48.3 ps at SS (``u_table/rsp_action[68]`` to lane 0, with the
partitions timed by their views) and hold -60.9 ps at FF (7,428 ends), worst
on the scan path from ``u_cfg_decoder.request_data[81]`` to
``g_lane_wr[0].data[66]``.

Trials not kept
---------------

Run top-81 read the top's list of barred cells (BUFx2, BUFx3) in every
stage that repairs, global placement, placement repair and the repair after
the tree included, besides the RTL change. The tree step improved (-20.7 ps
against -34.0 ps) but the routed repair ended at -46.4 ps with 12.55% hold
cells, so the change was not kept.

Run top-83 barred BUFx2 and BUFx3 in the routed repair alone. The slew
buffers along the west column became stronger and the decoder's path to the
reply stage left the worst paths, but the flow read -23.9 ps of setup
(TNS -10.9 ns against -12.5 ns) and -10.8 ps of hold (TNS -2.5 ns against
-1.8 ns), within the noise of top-80, so it was not kept.

Extraction of the trunk
-----------------------

The hold miss above comes from clock arrivals that differ between the
flow's extraction and the sign-off command's. At FF the decoder's register
is clocked at 329.1 ps in the flow and 358.0 ps in sign-off, and the lane
write register at 394.7 ps and 500.6 ps. A comparison of both parasitic
files of top-80, net by net, gives:

* ordinary signal nets: sign-off's resistance 1.01 times the flow's (median
  of 33,790 nets), capacitance 0.90 times;
* the trunk and riser nets, which carry the 0.16 um non-default width on M6
  and M7: resistance 3.5 to 3.7 times the flow's, capacitance 0.6 to 0.8
  times. ``clock_trunk_west_out`` (about 265 um on M6 and M7) reads 3,711
  ohm in sign-off and 1,086 ohm in the flow. The platform's 12.5 ohm/um for
  M7 at its width of 0.032 um gives about 3,300 ohm at the minimum width and
  about 660 ohm at 0.16 um.

Sign-off's extraction therefore prices the wide trunk as a wire of minimum
width. The trunk's delay then hardly scales between SS and FF, so the
branches that carry more trunk and riser wire arrive later at FF than the
partitions' cell-heavy trees, by up to 143 ps on the path above. We have not
changed the trunk's width for this, since a narrower trunk is slower on
silicon. The miss stays listed under the top's hold in ``signoff/pending``.

Run top-82 took the trunk at the minimum width of 0.032 um, with the same
spacing rule, so that both extractions agree. The flow then sees the miss
itself, and the routed repair cannot mend it within the inputs' setup:

======================  ==================  ==================
figure                  top-80 (0.16 um)    top-82 (0.032 um)
======================  ==================  ==================
flow setup at SS        -24.4 ps            -51.9 ps
flow hold               -9.4 ps             -52.4 ps
sign-off setup at SS    -48.3 ps            -47.4 ps
sign-off hold at FF     -60.9 ps            -57.3 ps
taps                    324.0 to 339.9 ps   362.2 to 375.4 ps
insertion               666.2 ps            694.9 ps
hold cells              14.04%              14.73%
======================  ==================  ==================

With an extraction that both agree on, the top's registers on long trunk and
riser paths still come late at FF against the partitions' mean, so the
problem is the trunk's make-up and not the extraction alone. Run top-85 took
the minimum width with repeaters at most 75 um apart, to make less of each
stage's delay wire, and stopped in the tree step, because the tree script
keeps an even count of inverters only on the branches that ask for it.

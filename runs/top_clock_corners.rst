Top clock units on routed wires
===============================

Run top-51 (commit 1675776) missed four limits of the clock report and read
-9.0 ps of hold at FF in flat timing. We read where the top's clock units
stood on the routed layout against what the tree step had estimated, and
changed two things: the delay chains are trimmed on routed wires, and the
trunk's nets in the west column keep a wider spacing. Run top-52 has both.

Chains at the fast corner
-------------------------

The hold miss at FF (``egr_ready[1]`` into the egress skid's ``out_valid``)
was read first as a chain that balances at SS and not at FF. It is not.
Midway between early and late, as the constraints take it, that register
stands 3.7 ps after the mean of all registers at FF, and every unit's offset
at FF is about 0.6 of its offset at SS, the ratio of the whole tree
(365.3 / 584.4 ps). The miss is the spread between early and late arrival,
which an input's reference register and its capture register don't share::

    335.1  reference register, early (FF)
    398.7  g_egress[1].u_skid.out_valid, late (FF)
     63.6  apart, and no common path to take back

An input held 0 ps after the mean therefore needs about 70 ps of path at
FF, and the same path may take about 230 ps at SS. Hold cells are 2.2 to
2.6 times slower at SS than at FF, where the tree is 1.6 times slower, so
every picosecond of hold padding at FF costs more than two of setup at SS.

Units against the estimate
--------------------------

The tree step sizes each chain on wires estimated from placement. On the
routed top-51 the taps came 55 to 67 ps later than that estimate, lane 0's
risers about 25 ps later again, and the root of the counters' channel
registers (``clock_root_u_lane3``) 25 ps earlier. The units then stood from
30 ps before to 30 ps after the partitions' mean at SS::

    clock_root_u_lane3          16 registers   -29.8 ps
    clock_root_south_u_lane0     5 registers   +29.9 ps
    clock_root_north_u_lane0    22 registers   +22.6 ps

The routed repair now trims the chains first
(``flow/scripts/top_clock_trim.tcl``). On extracted wires it takes the
partitions' mean from their pins and views, as the tree step does, and each
unit more than half a buffer (26.3 ps) from it loses or gains buffers. In
top-52 nine units lost one and ``clock_root_u_lane3`` gained one.

Lane 0's tap
------------

Lane 0's drop runs in the west column, lane 1's in a channel. Both are 134
um long with 570 ohm, but the column's signals coupled 10.4 fF onto lane 0's
drop against 7.4 fF onto lane 1's (27.4 against 21.8 fF in all), and lane
0's riser took 17.2 against 9.8 fF. Lane 0's tap came 8 ps after the
others. The trunk nets driven from the column (the climb and lane 0's drop
and risers) now keep four times the least spacing, the rest twice.

Results
-------

===============================  ===========  ===========  ===========
figure                           top-51       top-52       top-53
===============================  ===========  ===========  ===========
taps (SS)                        328.4-343.0  329.7-337.7  325.5-336.9
tap spread                       14.6         8.0          11.4
pin to tap (340)                 343.0        337.7        336.9
pin to register (650)            661.6        651.4        650.7
tap or root to register (310)    321.0        321.0        321.0
top's registers (SS, late)       595.4-661.6  615.1-650.0  614.6-649.1
skew in top (60)                 66.2         34.9         34.4
skew overall (120)               66.2         45.8         48.6
flat setup, SS                   -40.3 (770)  -46.8 (670)  -116.2 (1067)
flat setup TNS, SS               -7.0 ns      -10.3 ns     --
flat setup, table to lane        -23.0        -4.1         -27.9
flat hold, FF                    -9.0 (425)   -2.9 (218)   -4.2 (479)
flow setup WNS, final            -40.3        -46.4        -119.2
flow setup TNS, final            -9.9 ns      -9.8 ns      -24.1 ns
flow hold WNS, final             -8.2         -2.6         -2.0
hold cells                       11.2%        12.1%        12.4%
cells                            70,176       73,106       73,715
===============================  ===========  ===========  ===========

Counts of missing ends are in parentheses, limits in the first column. The
clock report is ``make clock-report``, flat timing ``make flat-timing``,
both on the run's final layout. top-53 gave every trunk net four times the
least spacing: lanes 0 and 1 came 8 ps earlier, lanes 2 and 3 up to 4 ps
later, and the routed repair ended at -119.2 ps of setup, so it was not
kept.

The decoder's reply and read stage paths (-40.3 ps into
``read_lane_stage[1]`` in top-51) now read -6.1 ps at worst, and the
table's responses into lane 0 -4.1 ps. What misses setup in top-52 is the
ports' inputs into the skids and counters at SS (``egr_ready`` -46.8 ps on
91 ends, ``ing_data`` -34.1 ps on 361), whose hold cells were laid in the
tree step against the estimated clocks. Units that the trim made earlier
kept that padding, and the routed repair put an HB2 on the ``egr_ready[1]``
port net ahead of its buffer, which delays every load of the port.

Left open:

* Pin to register is 651.4 ps, over 650 by lane 0's registers and the
  table's (650.7 ps). Tap or root to register is the table's own tree
  (321.0 ps below its tap), which the top does not change.
* Hold cells are 12.1% of the cell area, against 7%.
* The inputs' windows. Hold cells laid in the tree step with 10 ps of
  margin on estimated clocks cost 22 to 26 ps of setup at SS each, and the
  trim can only move the clock after them.

Not run: sign-off (no partial check either), the scan modes' own figures
beyond flat timing's shift sessions, and the lane and table, which are
unchanged.

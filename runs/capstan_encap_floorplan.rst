Top floorplan
=============

The top ``capstan_encap`` places the four lanes and the table as hard macros
from abstracts of their placed layouts, in one row on a 539.46 x 449.55 um die
(1.200:1). Its own cells fill a north strip, a south strip, a west column and
the region beside the keep-out. The sizes below come from the lane and table
of runs lane-4 and table-4 (93.96 x 398.25 um and 115.56 x 347.22 um, the
same in lane-5 and table-5), and the contents from top-11
(``capstan_encap_placement.rst``).

Die and positions
-----------------

The width is set by the row of partitions, and the height by the 1.2:1 ratio.

* Width: west column 12 + four lanes 4 x 93.96 + three lane channels 3 x 8 +
  the table's channel 11 + table 115.56 + a core margin of 1.08 on the east
  = 539.44 um, which is 9,990 sites of 0.054 um (539.46 um).
* Height: 539.46 / 1.2 = 449.55 um, which is exactly 1,665 rows of 0.27 um.
* The lanes take 398.25 um of the height, which leaves 51.30 um for the two
  strips, 6.3 um more than the 45 um of the first plan. We give the south
  strip 27.84 um and the north strip 23.46 um (the lanes' lower edge lies on
  the 0.192 um grid of the M4 and M6 tracks).
* The core is the die less 1.08 um on each side, so that no rail of the top
  reaches the die edge and becomes a pin.

Macro origins are snapped to 0.432 um in x (M5 tracks and sites) and 0.192 um
in y (M4 and M6 tracks), so that every partition pin stands on a track of the
top.

==========  ==================  ================  ===========
instance    x (um)              y (um)            orientation
==========  ==================  ================  ===========
u_lane0     12.096 to 106.056   27.84 to 426.09   R0
u_lane1     114.048 to 208.008  27.84 to 426.09   R0
u_lane2     216.000 to 309.960  27.84 to 426.09   R0
u_lane3     317.952 to 411.912  27.84 to 426.09   R0
u_table     422.496 to 538.056  4.80 to 352.02    R0
==========  ==================  ================  ===========

* Channels: 7.99 um between lanes and 10.58 um between lane 3 and the table.
  The table's channel is the widest, because the lookup buses of lanes 1 and
  2 climb it from the south strip to the table's pins (20 to 65 um above its
  lower edge), next to lane 3's own crossing.
* The table stands low, 4.8 um above the die edge, so that its lowest pins
  (lane 0's lookup bus) meet the south strip directly. Its top edge, at
  352.02 um, stays 37.5 um below the keep-out (x 479.46 to 539.46, y 389.55
  to 449.55). The region beside the keep-out, above the table, is top rows.

Strips and column
-----------------

The contents after placement (top-11), with cell area over the area of the
top's rows in each region:

=====================  ======  ==========  ===========  ===========
region                 height  cells       cell area    fill
                       (um)                (um2)
=====================  ======  ==========  ===========  ===========
north strip            23.46   24,932      3,840        37.4%
south strip            27.84   18,684      2,841        25.5%
west column            12.10   3,413       488          12.3%
channels and the       8 / 11  1,807       263          1.6%
region beside the
keep-out
=====================  ======  ==========  ===========  ===========

* The north strip holds the ingress skids (1,282 flops a lane), the
  configuration decoder near lane 0, 40% of the counters' cells and the write
  buses (141 wires to the lanes, 140 to the table). Nets that cross it at the
  gap between lanes 2 and 3 number 528, against 817 tracks on M4 and M6 in
  its 22.4 um of rows, with M2 and M3 besides.
* The south strip holds the egress skids (1,154 flops a lane), part of the
  reply merge and the lookup buses of lanes 0 to 2 (134 wires each). Nets
  that cross it between lane 3 and the table number 549, against 975 tracks
  on M4 and M6.
* The west column carries the scan inputs and outputs of lane 0 and the
  reset and scan enable trees, and the clock climb is still to come. The
  placer also put most of the reply merge and the reply registers there,
  between the decoder's corner and the south strip. The scan inputs (and
  ``rst_n``, ``scan_en``) stand on the west edge from 30 um below the north
  strip up to its top, the scan outputs from the bottom up to 30 um above the
  south strip, so that they run straight into the strips.
* The rest of the counters (1,056 cells) went to the region beside the
  keep-out, above the table.
* A trial global route of top-11 (M2 to M7, the platform's 0.25 adjustment)
  overflowed on 1,859 gcell edges. About 840 of them belong to the unbuilt
  clock net and to the gated clocks of the reply registers and queue, which
  the router tries to run straight across the lanes. 465 lie in the north
  strip above lane 3 and east of it, where the write buses turn down
  into the table's channel and lane 3's write pins stand, 14 in the south
  strip and 5 in the west column.

The first placement (top-3) let the placer fill the channels: the counters,
the decoder and the reply merge gathered in the channel between lanes 0 and
1, and global routing overflowed on 2,309 edges, 690 of them at that
channel's mouth above the south strip. Soft blockages over every channel now
keep the top's logic in the strips, and leave the channels to the partitions'
buses and the clock drops. Between placements the north strip's load moves
with the repeaters of the write buses: one placement (top-5) overflowed there
on 25,676 edges, and top-11 still on 465 at its east end. The strip split may
have to move towards the north, or the write pins of lane 3 and the table
away from that corner, once routing shows what the detailed router makes of
it.

Pins
----

==========  =====  =========================================================
edge        pins   placement
==========  =====  =========================================================
north       2,572  ``ing_*``, each on M5 straight above the lane pin its
                   retiming skid feeds
south       2,316  ``egr_*``, each straight below the lane pin that feeds its
                   skid
west        879    ``clk`` at mid-edge (224.80 um), then ``rst_n``,
                   ``scan_en``, ``scan_in`` and ``scan_out`` on M4 and M6
east        none
==========  =====  =========================================================

Because a top pin follows its lane pin by name, the order of the die pins is
the lanes' own (bytes from the west, each byte's data bits then its keep
bit).

Power grid
----------

* The top's rows have M1 and M2 rails and M5 straps (0.12 um, 5.4 um pitch)
  as in the partitions. M8 and M9 straps (1.6 um, 10.8 um pitch, 30% of each
  layer) cover the whole die, M9 being the top's supply pin layer.
* The M5 straps join M8 by stacks through M6 and M7. Over each partition, every
  crossing of an M9 strap with one of the partition's M6 supply pins gets a
  stack through M7 and M8. Stacks through V6 and V8 are cut at 0.114 um,
  because pdngen's default pitch leaves less than the deck's spacing there.
* The keep-out has routing blockages on M1 to M7, so no top strap or via
  enters it. M8 and M9 straps cross it, but their shapes there are taken out
  of the supply pins. Both nets pass ``check_power_grid`` at the floorplan.

Checks
------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on each level's
placed DEF with its flow settings. On top-11:

::

    PASS         keepout              60 x 60 um: 0 cells or pins, 0 M1 to M7 shapes inside; routing blockage missing on: none
    PASS         channels             channels 7.99 7.99 7.99 10.58 um, at most 12
    PASS         strips               west column 12.10, north strip 23.46, south strip 27.84 um, as set
    PASS         ingress_side         2572 ing_* pins on the north edge within their lane, lane 0 westmost
    NOT CHECKED  scan_chains          chains not stitched: 13472 scan flops (13472 shifting into themselves), 0 flops without scan; the 300-flop rule is not checked
    check_floorplan: capstan_encap: 16 passed, 0 failed, 3 not checked

The lane and the table pass with 53.5% and 60.7% utilization against placed
bounds of 50 to 56% and 56 to 62%, and their stitched chains with 93 chains
of at most 206 flops and 6 of at most 201. Wire layers stand unchecked at
every level, since nothing is routed. ``make floorplan-faults`` writes seven
faulty layouts (``tests/cases/floorplan_faults.tcl``) and each fails the check:

::

    PASS keepout: FAIL         keepout              60 x 60 um: 1 cells or pins, 0 M1 to M7 shapes inside; routing blockage missing on: none, such as _039887_
    PASS keepout_wire: FAIL         keepout              60 x 60 um: 0 cells or pins, 1 M1 to M7 shapes inside; routing blockage missing on: none
    PASS pin: FAIL         ingress_side         1 of 2572 ing_* pins off the north edge of their lane, such as ing_data[0]
    PASS channel: FAIL         channels             channels 13.99 1.99 7.99 10.58 um, at most 12
    PASS sram: FAIL         sram_orientation     1 of 6 SRAMs with pins not facing west, such as u_templates.g_word\[0\].u_sram.u_ram (MY)
    PASS layer: FAIL         wire_layers          1 nets routed above M6, such as cfg_hold
    PASS chain: FAIL         scan_chains          93 chains, longest 206 flops, 181 scan flops on no chain from a port, 0 flops without scan; at most 300 flops a chain, every flop on one
    7 passed, 0 failed

A missing or unreadable DEF, LEF or setting ends the check with exit code 2.

Not yet done
------------

* The H-tree. Its path is free: the west column, the north strip and the
  drops in the channels.
* The supply feed points (``power.sources``) and the drop in the top.
* Routing, so the keep-out rule on signal wires and the wire layers stand
  unchecked.

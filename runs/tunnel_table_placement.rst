Table floorplan and placement
=============================

Runs table-2 to table-4 are the first floorplans and placements of
``tunnel_table`` (``make table``), from the netlist of table-1, and table-5
the same flow on the committed RTL with six scan chains. Table-5 meets the
clock at placement with 38 ps to spare and reaches 60.4% utilization, which
the clock tree and the hold buffers of the next steps bring to the 62%
target.

Size
----

The sixteen SRAMs dominate the area, so the core follows from the SRAM
columns and from the cells that the later steps add:

* SRAMs: 16 x 16.72 x 84 = 22,472 um2.
* Cells from synthesis: 851 um2. Scan flops add 1,205 x 0.073 = 88 um2.
* Hold buffers: every SRAM input needs about 50 ps of hold, which takes about
  three small buffers at the fast corner. 16 SRAMs x 138 inputs x 3 x 0.078
  um2 gives about 520 um2.
* Clock tree, repair and spare room: about 250 um2.
* Cells at the end, about 1,710 um2, so the core at 62% is
  (22,472 + 1,710) / 0.62 = 39,000 um2.
* Height: four SRAMs of 84 um and three gaps of 1.05 um are 339.2 um, plus the
  2 um row halo at the top and a few rows, which gives 345.06 um (1,278 rows).
* Width: 39,000 / 345.06 = 113.0 um, rounded up to 113.40 um (2,100 sites).

The core is 113.40 x 345.06 um (39,130 um2) and the die 115.56 x 347.22 um,
with a margin of 1.08 um for the pins. The first guess was 120 x 345 um. The
die fits under the top's keep-out with room to spare.

SRAMs and pins
--------------

* Replica r stands in column r from the west and bank b in row b from the
  south, pins facing west, so replicas 0 and 1 are nearest the west edge. The
  columns stand 28.35 um apart, each with an 11.6 um logic channel on its west
  side, and the east column is flush with the core's east edge.
* A 4 um soft blockage west of each column keeps global placement off the
  SRAM pins and leaves room for the hold buffers.
* Lanes 0 to 2 come east along the south strip on M4 and M6 and meet the
  lowest 62 um of the west edge in line, one 20 um group of 134 pins each.
  Pins on the south edge would need each of those 402 wires to turn under the
  table. Lane 3 crosses its channel to the next 20 um group, and the table
  write bus (140 pins) takes the upper half of the west edge.
* ``clk`` is at mid-height on the west edge, where the H-tree drops.
  ``rst_n``, ``scan_en`` and ``scan_in`` are on the south edge near the west
  corner, and ``scan_out`` just east of them.

Results
-------

Run table-5 (synthesis: 5,722 cells, 1,205 flops, 858 um2):

======================  ===============  ===============
figure                  floorplan        placement
======================  ===============  ===============
cells                   5,700            8,392
cell area (um2)         945              1,180
tap area (um2)          297              297
utilization             59.8%            60.4%
utilization with taps   60.6%            61.2%
setup WNS / TNS (ps)    --               +38.4 / 0
hold WNS (ps)           --               +1.7
RVT / LVT / SLVT        64 / 21 / 15 %   36 / 63 / 1 %
======================  ===============  ===============

The worst setup path runs from ``select_word`` through the SEC-DED decoder to
``rsp_action`` inside a replica::

    Startpoint: g_replica[0].u_replica.select_word[46]$_DFF_P_
    Endpoint: g_replica[0].u_replica.rsp_action[55]$_DFF_P_
                                  38.4   slack (MET)

Synthesis takes 1 to 2 s, the floorplan 8 to 11 s and the placement 26 to 32 s
on four threads.
``signoff run signoff/tunnel_table.toml --early build/tunnel_table/place.def``
gives SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained
and sdc passed in both modes.

Before and after
----------------

The first placement (table-2) let the flow add SLVT cells, which it used for
most repair buffers and swaps:

=================  ======================  ======================
figure             table-2, SLVT allowed   table-3, SLVT barred
=================  ======================  ======================
SLVT share         34.8%                   0%
setup WNS (ps)     +37.4                   +36.2
cells              7,660                   8,356
=================  ======================  ======================

34.8% is over the 32% bound, so the flow now bars every SLVT cell, and its
repair swaps most of synthesis' SLVT cells to LVT. The floorplan's repair and the
repair after placement had no dont-use list at all (xp cells came in), so a
hook now sets it there too.

Supply drop
-----------

``make table-ir`` estimates the static drop of the placed table at TT, with
the data inputs toggling in one cycle of ten, scan and reset held,
configuration writes in one cycle of a hundred, the SRAMs at 6 mW and the M6
straps as the sources. With every input toggling in one cycle of ten, scan
enable included, it read 4 to 6% at a few large repair inverters. Holding scan
and reset and making configuration writes rare took it to 0.5%. Moving the M5
straps from an offset of 0.3 um to 2.544 um, which the lane needed (see its
record), changed little here:

==================  ================  ================  ================
figure              table-3, 0.3 um   table-4, 2.544    table-5, 2.544
==================  ================  ================  ================
worst drop VDD      0.49%             0.58%             0.93%
worst drop VSS      0.58%             0.60%             0.91%
==================  ================  ================  ================

In table-5 the worst point is the clock gate of the write registers
(``u_write_gate``), which drives 139 flops directly, as no clock tree has been
built yet. 99.9% of the supply pins lie under 3.4 mV (0.5%).

Not checked
-----------

* Timing with a clock tree, hold with real clock skew and routing.
* The supply drop with the workload's activity and a clock tree.
* Whether the lane 3 group lines up with lane 3's pins: that depends on the
  top's placement of the two partitions.

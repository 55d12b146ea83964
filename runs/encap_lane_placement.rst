Lane floorplan and placement
============================

Runs lane-2 and lane-3 are the first floorplans and placements of
``encap_lane`` (``make lane``), from the netlist of lane-1. Lane-4 is the
same flow on a later lane RTL (its body FIFO replaced by ``lane_head_fifo``),
and lane-5 on the committed RTL with 93 scan chains. Lane-5 misses the clock
at placement by 12.8 ps, within the -37 ps allowed before the clock tree, at
52.7% utilization. The lane comes out larger than the first
guess of 85 x 375 um, because it has 19,095 flip-flops where the plan counted
15,700.

Size
----

* Cells from synthesis: 8,838 um2. SRAMs: 6 x 16.72 x 84 = 8,427 um2.
* Scan flops, taps, the clock tree and repair add 7 to 10 points of
  utilization between synthesis and routing. For 56% at the end we size the
  core for 47.5% at synthesis: (8,838 + 8,427) / 0.475 = 36,350 um2.
* The shape follows from the top's 1.2:1 outline. With the die's west column
  (12 um), four channels (8 um), the table (115.56 um), both strips (45 um)
  and a pin margin of 1.08 um on each side, a core of w x h gives a die of
  (168.2 + 4 w) x (h + 47.2) um. At 1.2:1 and w x h = 36,350 um2 this is
  w = 91.4 um and h = 397.7 um.
* On the site and row grid the core is 91.80 x 396.09 um (1,700 sites, 1,467
  rows, 36,361 um2), and the die 93.96 x 398.25 um.

The top's die then comes to about 535 x 443 um (1.21:1) against the first
guess of 504 x 420 um. Of the growth, scan takes 19,095 x 0.073 = 1,392 um2
(3.8 points), and placement repair another 1.5 points.

SRAMs and pins
--------------

* The six SRAMs stand in two columns of three along the east edge, pins facing
  west. The east column is flush with the core, the west column 6.48 um west of
  it. That channel takes the east column's pin wires to M5 and M6, which cross
  the west column, and keeps a 2.5 um strip of rows between the halos.
* The columns start 55 um above the core's south edge, so that the header path
  (response register, template read, patcher, checksum) lies beside them and
  the merge shifter and egress register below them, next to the egress pins.
  A 4 um soft blockage beside the west column's pins leaves room for hold
  buffers.
* North edge (M5): ``rst_n``, ``scan_en`` and ``scan_in`` in the first 12 um
  from the west corner, then the ingress bytes in order from the west, each
  as its eight data bits and its keep bit, then ``ing_meta`` and the
  handshake above the header path. 738 pins take 2.4 tracks each. With 93
  scan chains the first 10 um left under two tracks a pin, so lane-5 takes
  12 um.
* South edge (M5): ``scan_out`` in the first 12 um, then the egress bytes in
  the same order and the handshake.
* Lower east edge (M4), 4 to 51 um: ``tbl_*``, ``cfg_hold``, ``tbl_drained``
  and ``evt_drop``, below the SRAM columns, so that lanes 0 to 2 drop into
  the south strip and lane 3 crosses its channel to the table.
* Upper east edge (M4), the top 36 um: ``cfg_wr_*``. The top's write
  broadcast bus runs in the north strip, so it needs only a short drop in the
  channel, and the north edge has no room left (another 141 pins would leave
  under two tracks a pin).
* ``clk`` is at mid-height on the west edge, where the H-tree drops.

Results
-------

======================  =================  =================  =================
figure                  lane-5 floorplan   lane-4 placement   lane-5 placement
======================  =================  =================  =================
cells                   52,234             58,508             58,525
cell area (um2)         10,198             10,749             10,743
tap area (um2)          178                178                178
utilization             51.2%              52.7%              52.7%
utilization with taps   51.7%              53.2%              53.2%
setup WNS / TNS (ps)    --                 +37.4 / 0          -12.8 / -16.9
hold WNS (ps)           --                 +5.2               +5.4
RVT / LVT / SLVT        93 / 4 / 3 %       90 / 10 / 0 %      90 / 10 / 0.1 %
======================  =================  =================  =================

Lane-5's synthesis has 52,458 cells, 19,095 flip-flops and 8,858 um2, within
a few tenths of a percent of lane-1, so the size holds. Its setup misses are
three endpoints, all behind the egress skid's ``spare_valid``::

    Startpoint: u_egress.spare_valid$_SDFFE_PP0P_
    Endpoint: u_lookup.tbl_drained$_DFF_P_            -12.8   slack (VIOLATED)
    Endpoint: u_aligner.used[2]$_DFF_P_                -2.9   slack (VIOLATED)
    Endpoint: u_body.u_store.count[3]$_DFF_P_          -1.2   slack (VIOLATED)

The egress skid's ``spare_valid`` feeds the stall of the merge stage, which is
known 340 ps after the clock edge (inverter, AND, OA21, OR4, MAJ and the
repair's AND and OR). From there the stall ripples through four full-adder
stages of an occupancy count (250 ps) and an OR tree into registers of the
lookup, the aligner and the body store, 100 to 185 um away (the placer pulls
``spare_valid`` to mid-height, y = 160 um). Adding both possible counts
ahead and choosing with the stall at the end would leave the stall one
multiplexer from the register. Lane-4, on the RTL before, met these paths,
and the lane's placement moves by some 20 to 30 ps from run to run.

Synthesis takes 6 to 7 s, the floorplan 13 to 15 s and the placement 60 to
69 s on four threads, and ``make -j2`` builds both levels from nothing in
83 s. ``signoff run signoff/encap_lane.toml --early
build/encap_lane/place.def`` gives SIGNOFF PARTIAL, with lock, placement
(taps), exceptions, constrained and sdc passed in both modes (4 minutes on
four cores).

The flow was first brought up on a port-exact stand-in of the lane (a few
registers and six SRAMs), which checked the pin rows, the SRAM columns and
the scan flop swap before the RTL came.

Supply drop
-----------

``make lane-ir`` estimates the static drop as for the table (TT, data inputs
toggling in one cycle of ten, scan and reset held, configuration writes rare,
SRAMs at 6 mW, fed at the M6 straps). With the M5 straps starting 0.3 um from
the west edge, the last strap stood 4.8 um from the east edge, and the rails
beyond it fed the egress register's clock gates from one side only:

==================  ================  ================  ================  ================
figure              lane-2, 0.3 um    lane-3, 2.544     lane-4, 2.544     lane-5, 2.544
==================  ================  ================  ================  ================
worst drop VDD      2.07%             0.95%             1.20%             1.08%
worst drop VSS      1.28%             0.93%             1.18%             0.89%
median drop (mV)    0.3               0.3               0.3               0.3
==================  ================  ================  ================  ================

The core is 17 strap pitches wide, so an offset of 2.544 um centres the strap
pairs and leaves 2.7 um at each edge. From lane-3 on the worst points are
clock gates (of the patcher, the template row and the checksum window), which
each drive a few hundred flops directly until the clock tree is built. In
lane-5 only 2 of 64,600 supply pins lie over 7 mV, and 99.9% lie under 2.4 mV
(0.34%). The estimate over 1.0% is therefore expected to fall
once the tree buffers these clocks, but that is not yet shown.

Not checked
-----------

* The supply drop with the workload's activity and a clock tree.
* Timing with a clock tree, hold with real skew, congestion and routing. The
  pin rows on the north and south edges are dense (2.4 tracks a pin), and the
  channel between the SRAM columns has not been routed yet.
* The 55 um below the SRAM columns and the 87 um above them come from the
  pipeline's order, not from a measured split of the lane's logic.

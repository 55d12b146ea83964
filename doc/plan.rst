Capstan-ENCAP implementation plan
=================================

Capstan-ENCAP rewrites the tunnel headers of four 400GbE egress streams on
their way from the packet buffer to the MAC. Each lane strips up to 96 bytes
of outer header, looks the packet's tunnel index up in a shared tunnel table,
builds a new outer header of up to 96 bytes from a template, patches its
fields and the outer IPv4 checksum, and shifts the packet in behind it.
Configuration packets on lane 0 write the table and the templates and read
the counters. The block is built in ASAP7 on one clock of 740 ps (1.351 GHz,
which keeps the constraints in whole picoseconds against the required
1.35 GHz), as four hardened lanes, one hardened table and a top that holds the
port retiming, the configuration decoder and the counters. The ports, formats
and outcomes are given in Capstan-ENCAP interface.

Levels and names
----------------

=================  ====================  ==================  ========================  ===========
module             instances             cells (estimate)    SRAMs                     utilization
=================  ====================  ==================  ========================  ===========
``encap_lane``     ``u_lane0`` to        60,000              6 ``fakeram_256x128``     56%
                   ``u_lane3``
``tunnel_table``   ``u_table``           22,000              16 ``fakeram_256x128``    62%
``capstan_encap``  top                   26,000 of its own   none                      none
=================  ====================  ==================  ========================  ===========

The whole block is about 288,000 cells and 40 SRAMs. A lane's six SRAMs hold
256 templates of 96 bytes, one template to a 768-bit row across the six. The
table's sixteen form four read replicas (one per lane) of 1,024 words, each
replica four banks of 256 words selected by index bits 9:8.

* The lane count is ``LANES`` in the package ``encap_pkg`` (planned 4,
  accepted 2 to 4). Partitions are instantiated with no parameter override,
  so every count that depends on the lane count comes from the package.
* Every SRAM sits behind ``sram_256x128`` and every clock gate behind
  ``clock_gate`` (ICGx1 class, scan enable tied to ``scan_en``). Nothing is
  asynchronous, so there are no synchronizers.
* One clock, ``clk``, and one synchronous active-low reset, ``rst_n``. The
  modes are ``func`` (740 ps) and ``shift`` (5 ns, ``scan_en`` high).
* Utilization is standard-cell and macro area over the level's core area, on
  the routed database.

Lane pipeline
-------------

Every port of a partition is registered inside it. A lane is one pipeline with
a header path and a body path that meet at the merge shifter. The cycles below
are for the first beat of a packet that meets an idle lane with ``egr_ready``
high.

=======  ===============================================  =======================
cycle    header path                                      body path
=======  ===============================================  =======================
0        ingress port register (skid, registered ready)   same register
1        table request register (``tbl_req_*``)           pop aligner, stage 1
2 to 5   table round trip in flight                       pop aligner, stage 2,
                                                          flow hash, body FIFO
6        table response register, response FIFO           body FIFO
7        template read, once the hash is ready            body FIFO
8        template register, loaded after every read       body FIFO
9        field patcher (VNI, labels, UDP port, lengths)   body FIFO
10, 11   checksum unit (two adder stages, then insert)    body FIFO
12, 13   merge byte-shifter, header then body             merge byte-shifter
14       egress port register (skid, uses ``egr_ready``)  same register
=======  ===============================================  =======================

* Every valid/ready hop, inside a partition and between levels, is one
  register loop. The receiver holds two entries and its ready is a register
  output, and the sender uses that ready directly. The top's ingress skids
  are built the same way. The lane's egress and the top's egress skids write
  their two entries in turn and send the older one through a select on a
  registered pointer, so that ``egr_ready`` reaches no clock gate (Timing
  budgets, Top ports).
* The flow hash needs inner bytes that may arrive several cycles after the
  first beat, because ``ing_valid`` may have gaps and a pop of 64 bytes or
  more needs the second and third beats. The hash therefore waits in a
  per-packet FIFO and the template read waits for it. The wait leaves bubbles
  in the header path and never stalls the merge, since the hash can need body
  FIFO space that only the merge frees.
* Template SRAM read data lasts one cycle (the model drives ``rd_out`` unknown
  after a cycle with ``ce_in`` low). The row is therefore captured in the cycle
  after every read, and the header path stalls behind the template register,
  never between read and capture. A template write has priority over a
  template read, which waits one cycle.
* Dropped packets and their causes are listed in Capstan-ENCAP interface,
  Packet processing.

Latency budget
--------------

The lane limit is 19 cycles from the ingress port register to the egress port
register. We plan 14 and keep the rest as follows.

==========================================================  ======
use                                                         cycles
==========================================================  ======
planned pipeline                                            14
one empty lookup slot (a table write)                       1
one template read waiting behind a template write           1
table retiming fallback (round trip 5 to 7)                 2
spare stage for timing                                      1
lane limit                                                  19
==========================================================  ======

The decoder spaces configuration writes at least 8 cycles apart, so a packet
meets at most one empty slot and one template write. Without the spacing, six
template words back to back would delay a read by six cycles (14 + 6 = 20).
Three cycles are left for timing, and two of them go to the table fallback if
it is taken.

At the pins the limit is 19 + 1 (top ingress skid) + 1 (top egress skid) + 1
(to leave) = 22 cycles, and the plan gives 17. The body FIFO depth, the
response credits and the latency assertions are derived from the package
constants (``LANE_LATENCY_LIMIT``, ``TABLE_RTT``, ``RSP_CREDITS``), so a stage
added later moves them together.

Throughput
----------

A lane moves one 64-byte beat per cycle in each direction, 512 bits x
1.35 GHz = 691.2 Gb/s, with no idle cycle between packets. The reference case
is a 144-byte frame with a 74-byte IPv6 VXLAN push and no pop. Its packet at
the ports is 140 bytes, because the MAC appends the 4-byte FCS.

* Ingress takes ceil(140 / 64) = 3 beats and egress ceil(214 / 64) = 4 beats,
  so egress sets the rate: 1,350 MHz / 4 = 337.5 Mpps.
* 400GbE line rate at 144 bytes, with 20 bytes of preamble and gap, is
  400 Gb/s / ((144 + 20) x 8 bit) = 304.9 Mpps. The margin is 10.7%.
* Frames of up to 186 bytes leave in 4 beats, so from 144 bytes up the margin
  is smallest at 144. The first frame that needs 5 egress beats is 187 bytes
  (a 183-byte packet, 257 bytes out): 270.0 Mpps against
  400 / (207 x 8) = 241.5 Mpps (11.8%).

The workload run sends 144-byte packets, which take the same 3 and 4 beats,
and measures the slowest lane's rate (figure ``lane_mpps``) against the goal
of at least 304.88 Mpps. Result: to be measured.

Table round trip
----------------

The round trip is ``TABLE_RTT`` = 5 cycles from the lane's request register
to its response register. Its stages are the table input register, the SRAM
read, the bank-select register, the SEC-DED correction register (the table's
output) and the lane's response register.

At the table's own ports a response leaves 4 cycles after its request. If
flat timing shows that a lane-to-table wire does not fit one cycle, the top
adds one retiming register each way for every lane, so that all lanes keep
one latency. The round trip is then 7 cycles, the limit, and the lane latency
16. The write slot moves with the request register: the top then raises the
table's ``cfg_wr_valid`` two cycles after ``cfg_hold`` instead of one.

Response credits
----------------

Lookups are issued only against free entries of the response FIFO, so
back-pressure from ``egr_ready`` never loses a response. A credit is taken in
the issue cycle and held through the request register and the 5 cycles of
the round trip to the response register, where the template read takes the
response at the earliest. It comes back through a register, so it can be
used again ``TABLE_RTT`` + 3 = 8 cycles after it was taken. One lookup per
cycle therefore needs 8 credits (7 give 7/8), and none is spare: a template
read that waits a cycle behind a template write also costs a lookup slot.
One-beat packets also refill after an egress stall without an idle cycle.
``RSP_CREDITS`` = ``TABLE_RTT`` + 3 = 8, and 10 with the fallback.

Body FIFO depth
---------------

The body FIFO holds the popped packet while its header is built. Each entry
is 512 data bits, 64 keep bits and ``last``. The aligner counts each body
beat from the cycle after it is emitted to the cycle in which the merge pops
it, and takes a beat only while fewer than C = ``LANE_BODY_DEPTH`` beats are
counted, so the FIFO never overflows. A refused beat waits in the ingress
skid. C must be large enough that a refusal never leaves the merge without
work while the input keeps up.

Cycles count from the one in which the aligner takes a packet's first beat.
The first body beat is emitted in cycle 1, or in cycle 2 with a pop of 64
bytes or more, and the header reaches the merge in cycle
``LANE_HEADER_STAGE`` = 11. With a push of 64 bytes or more the merge sends
a beat of header alone first and pops the first body beat in cycle 12. We
size C from two cases:

* Long packets back to back. With a pop below 64 and a push of 64 or more,
  a body beat is counted from cycle 2 to cycle 12 of its packet and the
  beats after it keep that distance, so 11 beats are counted in every cycle
  and C must be at least 12. With 11 the aligner refuses one beat a packet,
  and 1,500-byte packets with pop 50 under push 74 leave one every 25 cycles
  instead of 24.
* Refill after an egress stall. While ``egr_ready`` is low the aligner fills
  the credit. Afterwards it takes one beat for each pop and is refused in
  every cycle in which the merge pops nothing (a beat of header alone or of
  leftover bytes). Let a packet's first beat be refused in cycle t - 1 and
  taken in cycle t. The C beats counted in cycle t - 1 keep the merge busy
  up to cycle t + C - 2, and the packet's own E egress beats up to
  t + C + E - 2. The next packet's first beat is taken in cycle t + I, I
  being the packet's ingress beats, and its header arrives in cycle
  t + I + 11. No idle cycle needs t + I + 11 <= t + C + E - 1, that is
  C >= 12 + I - E. A pop of up to 96 bytes can leave a packet two egress
  beats short of its ingress beats (one with a push of 64 or more), so C
  must be at least 14.

``LANE_BODY_DEPTH`` = ``LANE_HEADER_STAGE`` + 1 + ``LANE_POP_BEATS`` = 14,
where ``LANE_POP_BEATS`` = 2 is a 96-byte pop in beats, and 16 with the table
fallback (L = 16). Several packets in a row that each bring more ingress
beats than they send make the lane ingress-bound, and its egress then idles
in any case. The credit covers the shortfall of one such packet after a
refill, not the sum of several.

Floorplan
---------

The outline is a 1.2:1 rectangle, fixed at RTL freeze. Data flows north to
south through each lane, so the four lanes stand in one row, lane 0 westmost,
below their ingress pins and above their egress pins. The table needs no edge
pin and stands at the east end of the row, under the keep-out. These are
first sizes, to be replaced from the first synthesis.

SRAMs and core sizes
~~~~~~~~~~~~~~~~~~~~

``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um\ :sup:`2`), with its pins on
M4 along one long side and M1 to M4 blocked over the whole macro. A lane's six
stand in two columns of three (33.4 x 252 um) along its east edge, pins facing
west, at the height where the header path reads them. The table's sixteen
stand in four columns of four (66.9 x 336 um), pins facing west, with replicas
0 and 1 nearer the west edge where the buses enter. Cell areas are estimated
from the kit's cells, 0.29 um\ :sup:`2` for a flip-flop (DFFHQNx1), about 0.11
um\ :sup:`2` for the lane's other cells and 0.137 um\ :sup:`2` for the
table's, which are mostly XOR trees.

========================  ========================  ========================
item                      lane                      table
========================  ========================  ========================
flip-flops                15,700 x 0.29 = 4,550     1,200 x 0.29 = 350
other cells               44,300 x 0.11 = 4,870     20,800 x 0.137 = 2,850
SRAMs                     6 x 1,404.5 = 8,430       16 x 1,404.5 = 22,470
total (um\ :sup:`2`)      17,850                    25,670
utilization target        56%                       62%
core needed               31,880                    41,400
core (um)                 85 x 375                  120 x 345
========================  ========================  ========================

The lane's body path takes the western 50 um of the lane over its full height
and the space above and below the SRAM columns. The table's 345 um leaves
4.5 um above and below its SRAM columns for the halos.

Top regions
~~~~~~~~~~~

Each strip is sized from its contents. Track counts use M4 (0.048 um pitch)
and M6 (0.064 um), which give 36.5 horizontal tracks per micron of height.

* North strip, 20 um. It holds the ingress skids (1,284 flip-flops per lane),
  the ingress counters, the configuration decoder near lane 0, the write
  buses (141 wires to the lanes, 140 to the table) and the H-tree's horizontal
  segments. At 12 um the segment above lane 0 is 66% full with cells before
  taps, tree and repair, and the 281 bus wires take 64% of its 437 tracks. At
  20 um the same contents are about 40% of the area and 39% of the tracks.
* South strip, 25 um. It holds the egress skids (1,156 flip-flops per lane),
  the reply merge, the other counters, and the action buses of lanes 0 to 2
  (134 wires each), which run east to the table on M4 and M6. Under lane 2 the
  402 bus wires take 44% of the strip's 911 tracks, and the cells about a
  quarter of its area. The reply stage (260 flip-flops between the decoder
  and the reply merge) is held in a small region at lane 0's south-west
  corner, because left free it spread up the west column and its clock
  gate's tree came 100 ps over the insertion limit (record of the clock
  insertion, Reply stage region).
* West column, 12 um. It carries the clock from its pin at mid-edge to the
  north strip, and ``rst_n``, ``scan_en`` and the scan wires to both strips,
  because lane 0 would otherwise own the west edge between the strips. The
  worst cross-section carries about 370 scan wires against 770 vertical tracks
  on M3, M5 and M7. A soft placement blockage covers the column, because the
  placer otherwise put about 6,700 cells there and global routing failed with
  1,350 nets across 1,314 tracks (top-23 and top-24).
* Channels, 8 um first guess and at most 12 um. They carry the clock drops on
  M7 and the crossing from lane 3 to the table.

The top can cross a partition only on M7, which is vertical, so every
horizontal top wire runs in a strip, the west column or the region beside the
keep-out.

Die
~~~

The die is 12 + 4 x 85 + 4 x 8 + 120 = 504 um wide (west column, lanes,
channels, table) and 20 + 375 + 25 = 420 um high (north strip, lanes, south
strip), which is 1.2:1. Lane ``i`` stands at x = 12 + 93i, from y = 25 to 400,
and the table at x = 384 to 504, from y = 10 to 355. The keep-out (60 x 60 um,
x = 444 to 504, y = 360 to 420) holds the chip's thermal diode and process
monitor, and no level puts cells, pins or M1 to M7 wires in it. It costs only
the top of the table's column. The region beside it (x = 384 to 444) carries
the east end of the north strip and the table's write bus down to the table's
north edge.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit a15bd03. The outline below replaces the first
sizes above and comes from the placed and routed partitions at their
utilization targets (lane 55.6%, table 61.7% with taps, lane-9 and table-9)
and from the strips, column and channels that the top's placement needed
(top-11).

=======================  ====================  ==========================
item                     width (um)            height (um)
=======================  ====================  ==========================
west column              12.10                 full height
lane (4 of them)         93.96                 398.25
channels                 8.00 (lanes),         398.25
                         10.58 (lane 3 to
                         table)
table                    115.56                347.22
south strip              full width            27.84
north strip              full width            23.46
die                      539.46                449.55
=======================  ====================  ==========================

The die is 1.2:1 (539.46 / 449.55) and 242,513 um\ :sup:`2`. Lanes stand at
x = 12.10 + 101.95i, y = 27.84, all in R0, and the table at (422.50, 4.80),
below the keep-out. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The changes made
since are listed in Changes since the outline was frozen.

Pins and layers
~~~~~~~~~~~~~~~

=============  ==========================================================
edge           pins
=============  ==========================================================
north          ``ing_*`` of each lane above that lane, lane 0 westmost
               (643 pins over 85 um, on M5 and M7)
south          ``egr_*`` of each lane below that lane (579 pins)
west           ``clk`` at mid-edge, ``rst_n``, ``scan_en``, ``scan_in``
               and ``scan_out`` (on M4 and M6)
east           none
=============  ==========================================================

Inside a lane, the ``tbl_*`` pins sit on the lower part of its east edge, so
that lanes 0 to 2 drop into the south strip and lane 3 crosses its channel.
The ``ing_*`` and ``cfg_*`` pins are on the north edge, ``egr_*`` on the
south edge, and ``clk`` at mid-height of the west edge. The table's pins for
lanes 0 to 2 are on the lower part of its west edge, lane 3's facing lane 3.
All lanes use one orientation, so that their pins line up with the die pins.
Partitions route signals on M1 to M6, and the top on M1 to M7, with power
alone on M8 and M9.

Clock
-----

The clock pin is at the middle of the west edge. A hand-placed H-tree in the
top has five taps, one on each partition's ``clk`` pin. The lanes' branch
climbs the west column, runs east in the north strip to a centre above
lane 1 and drops on M7 in the west column and the channels, so that each tap
meets its partition at mid-height. The lanes' taps are symmetric about that
centre. The table's clock pin stands 164 um above the south strip and 258 um
below the north one, so its branch leaves the clock pin through a buffer of
its own, runs down the west column and east along the south strip, and
climbs the table's channel (about 790 um against 735 um for a lane). Each
partition builds its own tree from its pin to a common insertion target, and
the top's own registers hang on branches balanced to the partitions'
registers.

=======================================  ===========  ===========  ===========  ===========  ===========
quantity at SS                           limit        top-136      top-150      top-168      top-179
=======================================  ===========  ===========  ===========  ===========  ===========
insertion, pin to register               650 ps       628.6 ps     631.3 ps     625.9 ps     626.1 ps
pin to taps (our split)                  324 ps       307.7 ps     310.4 ps     309.9 ps     310.1 ps
tap to register (our split)              326 ps       320.9 ps     320.9 ps     320.8 ps     320.8 ps
root of the top to register              650 ps less  388.2 ps     29.9 ps      29.4 ps      29.4 ps
                                         the root's   (423.6 ps)   (56.6 ps)    (59.9 ps)    (59.8 ps)
                                         arrival
skew, overall                            120 ps       54.9 ps      57.3 ps      54.0 ps      54.1 ps
skew, within a partition or the top      60 ps        46.7 ps      46.7 ps      46.7 ps      46.7 ps
spread of the five tap arrivals          15 ps        2.2 ps       5.1 ps       6.5 ps       6.5 ps
=======================================  ===========  ===========  ===========  ===========  ===========

The figures are the clock report on each run's final layout: top-136 is
main's layout at commit 931cf73, top-150 that of commit 742dde3, top-168
that of commit b326083 and top-179 that of commit d497306, all read with the
split below. The root row names the root whose registers come latest from
the pin, with what the total leaves it in brackets (in top-136 the early
root ``clock_root_west``, at 226.4 ps).

* Each partition's tree is built of LVT buffers (the table's of RVT, which
  gave it the shorter minimum period) and brought to a mean insertion of
  280 ps at SS below its pin. A partition whose own tree is shallower gets
  clock buffers between its pin and its tree. Its registers may stand up to
  half of the 60 ps allowed within a partition above that mean, so the tap to
  register share was first set at 280 + 30 = 310 ps, and the trunk had the
  340 ps that the 650 ps total leaves. The first split (320 and 300 ps) added
  up to 620 ps and left the partitions 20 ps of spread.
* The split is re-derived from the signed-off partitions. Timed flat with the
  top of top-101, the deepest register of lane-30 and table-27 stands
  325.3 ps below its tap at SS (a lane's registers 290 to 325 ps, against the
  280 ps mean that their own runs aim at). The partitions are built and
  signed off, so their share is that depth rounded up, 326 ps, and the trunk
  has the 324 ps that the 650 ps total leaves; top-101's taps come at 309.2
  to 321.4 ps.
* A root of the top stands on the trunk, and its registers reach the
  partitions' mean arrival through the delay chain below it (below), so a
  root that leaves the trunk early carries a long chain: the decoder's early
  root on the west arm had 354.5 ps below it in top-101. Such a root is held
  to what the total leaves after its own arrival, 650 ps less that arrival,
  and not to the partitions' share.
* The trunk runs on M6 and M7 at their least width (0.032 um) and twice the
  least spacing, with SLVT INVx13 repeaters at each corner and at most
  150 um apart, so that every run is one straight wire from its driver.
  Sign-off's extraction holds one width per layer, and it priced the earlier
  trunk of 0.16 um at the resistance of 0.032 um wire, 46 to 65 ps late at
  the taps (top-101). At the least width both extractions read the same wire.
  The nets driven from the west column (the climb, lane 0's drop and its
  risers) keep four times the least spacing, because the column's signals
  coupled 10.4 fF onto lane 0's drop against 7.4 fF onto lane 1's, and lane
  0's tap came 8 ps after the others (top-51). The H's centre stands 15 um
  west of the midpoint of the outer drops, because the west arm's wire came
  about 9 ps slower than the east one's (top-123), and a buffer beside the
  table's pin drives it alone, because its branch of single-load stages came
  11.5 ps before the earliest lane.
* Risers, roots and the top's trees are LVT, like the partitions' trees, so
  that the top's registers scale between corners as the partitions' do.
* The registers that take the top's inputs with no register between stand
  ahead of the partitions' mean arrival at FF, by 5% of it, and 1% behind it
  at SS, where the inputs' setup binds.
  An input's minimum delay of 0 counts from the register nearest the top's
  mean, a port path has no common clock path to credit, and the early and
  late arrivals of one clock path differ by about a fifth of it (the
  derates and the range of each cell's input capacitance), so every input
  needs about 90 ps of data path at FF into a register at the mean, and its
  hold cells cost a little under twice that at SS. A lead at FF alone asks
  for a clock path about 1.5 times as slow at SS as at FF, and the trunk,
  risers and roots give 1.35 to 1.38, so those units take the clock early:
  the ingress skids' gated units from the early roots at the H's west and
  east points, each lane's north input root from the first stage of its
  branch and its south input root from the nearest stage of the table's
  branch. A chain of 9 to 20 delay buffers then makes up most of their
  insertion, in the threshold voltage whose ratio of SS to FF delay fits
  (SLVT about 1.6, LVT 1.8, RVT 2.0).
* The registers of the south input roots (the egress skids' control and
  output selects) also drive the egress pins, and what the clock gives their
  input side it takes from their output side, so their units lead by 1%.
* The top's repair takes LVT hold cells, which cost about 1.8 ps at SS for
  each ps at FF against 2.0 for RVT. The routed repair aims at 10 ps of hold
  on the router's extraction, and then takes out every hold cell whose paths
  keep 8 ps without it, because most were laid in the tree step, before the
  routed trim moved the units' clocks. A last stage repairs setup and hold
  on the parasitics that OpenROAD extracts as sign-off does, which read the
  top's long wires 10 to 20% heavier than the router's, aiming at 6 ps of
  setup and 3 ps of hold there. Sign-off times each corner in a session of
  its own and reads the inputs' setup 2 to 4 ps worse than that stage.
* The top's scan chains follow its clock gates (Scan), and each egress
  output bit is padded for hold once, behind the select between the skid's
  two entries.
* Extracted, the lanes' registers stand 268 ps and the table's 242 ps below
  their pins on average (top-41), 24 and 31 ps less than their own tree steps
  estimate. The midpoint between the shortest and the longest clock tree
  path of each partition's slow view is within 2 ps of those figures.
* The top's registers hang on roots beside each lane's tap and at the ends of
  risers from each lane's drop into the north and south strips, and its clock
  gates on roots of their own. The tree builder balances each root's
  registers among themselves only, so after the tree each root and each clock
  gate of the top gets a chain of delay buffers until its registers' mean
  arrival at SS is that of the partitions' registers, taken from their pins
  and their views. In top-41 the top's port registers stand 17 ps before to
  22 ps after the mean of all registers at SS, and 15 ps before to 13 ps
  after it at FF.
* The tree step sizes those chains on estimated wires, which left the units
  from 30 ps before to 30 ps after the partitions' mean on the routed wires
  of top-51. The routed repair therefore trims the chains first, on
  extracted wires, until each unit is within half a buffer (26.3 ps) of the
  mean at SS. Skew among the top's registers went from 66.2 to 34.9 ps
  (top-52).
* SRAM clock pins are taken off the macro tree and hung on the register tree.
* A hold path between partitions takes the derates on the clock paths that
  only the top sees. Each partition's inputs therefore keep 40 ps of hold in
  hand (a minimum input delay of -40 ps), which is 5% of the 170 ps of trunk
  that each side has beyond the common climb (17 ps), the 15 ps tap spread
  and the 5 ps by which flat timing reads hold worse than a partition alone.
  The plan first estimated about 70 ps, with the derates on the whole 470 ps
  of each clock path beyond the first branch. The bus inputs keep none
  (Timing budgets). With 40 ps every cross-partition hold group of top-51
  passes at SS and FF, the least by 11.2 ps at FF from lane 2 to the top
  (Clock arrival and cross-partition hold). Since the table's branch leaves
  from the clock pin (top-136), a path between the table and a lane shares
  only the clock pin; flat timing of top-179 passes setup and hold in every
  group between levels, the table into the lanes by 3.3 ps at SS.
* Counted by the target check, which takes every hold cell, hold cells are
  3.68% of the lane's cell area (lane-33), 6.17% of the table's (table-31)
  and 12.59% of the top's (top-179), against under 7%. Most of the top's
  stand on its own inputs (Timing budgets, Top ports), and its LVT hold
  cells give less delay for their area than RVT ones.

Power
-----

Partitions have a grid on M1 and M2 (rails), M5 and M6, and their supply pins
are their M6 straps, 0.288 um wide at 5.4 um a net. The top has rails and
thin M5 straps in its own rows, M8 straps 1.6 um wide at 10.8 um a net and
M9 straps 0.8 um wide at 5.4 um a net over the whole die, and joins the
partitions' M6 pins to M9 by via stacks through M7 and M8. Every M9 strap is
a pin, and one that reaches into the keep-out is a pin up to its south edge.
The pins model the chip's grid above M9.

* The M9 pitch puts every point of a partition's M6 pin within 2.7 um of a
  stack of its net. At 10.8 um, and with the straps that reached into the
  keep-out fed only through M8 north of the table, the table's current ran
  up to 8.3 um along its pins and the top read 6.10% on VDD (top-51).
* A stack keeps its M6 and M7 pads under the kit's 0.64 um width limit:
  six rows of cuts from M5 to M8, and five columns of square V6 cuts onto a
  partition, whose wide cuts had stood 34 nm apart against 45 nm.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% (7 mV at the typical 0.7 V) inside each partition and
2.0% (14 mV) in the top.

SRAM power is taken as 6 mW each in the flow's own drop estimate: 36 mW per
lane, 96 mW in the table and 240 mW in all. The rest of each level's power
comes from the workload's activity. Sign-off's power analysis gave the SRAMs
59.1 mW of a lane and 156.8 mW of the table (lane-13 and table-14), so the
flow's estimate is the lower one. The top's sign-off drop is loaded with each
partition's power from that partition's own run at its supply pins (95.8 mW
a lane and 159.5 mW for the table in top-51).

==================  ===============  ===============
level               drop VDD / VSS   share
==================  ===============  ===============
lane (lane-13)      0.33% / 0.38%    1.0%
table (table-14)    0.91% / 0.98%    1.0%
top (top-61)        1.21% / 1.14%    2.0%
==================  ===============  ===============

The top's figures count the partitions' currents, and its worst points are
its own clock cells. The power of each level and the feed that chip
integration must provide are given in Capstan-ENCAP integration notes,
Power.

Timing budgets
--------------

Port budgets at every level count from the mean clock arrival at the level's
port registers, at each corner. That is the sign-off command's convention, and
Capstan-ENCAP integration notes, Port timing, turns it into a requirement on
the neighbours' clocks.

Top ports
~~~~~~~~~

==============================  ==========  ==========  =======
ports                           ``func``    ``shift``   minimum
==============================  ==========  ==========  =======
``ing_*`` inputs, north         370 ps      2,500 ps    0
``egr_*`` outputs, south        300 ps      2,500 ps    0
``ing_ready``, ``egr_ready``    370 ps      2,500 ps    0
west edge                       370 ps      2,500 ps    0
==============================  ==========  ==========  =======

Inputs are driven by a BUFx4 and outputs carry 10 fF. An ingress pin thus
leaves 740 - 370 - 22 = 348 ps to the top's skid register in the north strip,
and an egress skid 740 - 300 - 22 = 418 ps to its pin. No port input may
reach a clock-gate enable, because the gates are clocked 200 to 260 ps ahead
of the registers that the budget counts from (flat timing of run top-31 read
-59.2 ps from ``egr_ready`` and ``ing_valid`` into the skids' gates). The
skids' data registers therefore load on registered state alone, and the top's
egress skid writes its two entries in turn and sends the older one through a
mux on a registered pointer, so that ``egr_ready`` moves only the pointer and
the valid flags. The pointer is kept in eight registers, one for each 73-bit
slice of the 578-bit entry, because a single one with 578 loads missed the
output budget by 58.9 ps behind its buffer tree (top-36).

Every input also counts its minimum delay of 0 from a reference register that
shares no clock path with the top's port registers, so hold at FF needs 40 to
60 ps of path on each pin. The counters therefore take ``keep``, ``last`` and
the transfer bit straight into registers and gate the keep bits by the
registered transfer a stage later. With the transfer ahead of the register,
its 64 AND gates and the hold cells behind them missed setup by 208.0 ps in
flat timing of top-62, and top-80 reads -26.4 ps. The top's inputs take
most of its hold cells (Hold padding on the top's inputs; Top: hold cells,
and repair on sign-off's parasitics).

The register nearest the mean is another one in every session. Flat timing
takes a lane register at FF, sign-off's sessions of one corner take
registers of the top, and the last repair stage, which times both corners at
once, took one whose early and late arrivals lie closer together, so on
top-168 it read the egress outputs' window and the inputs' hold at SS 13.2
ps kinder than flat timing did. That stage now reads the ports against
registers of the top that arrive no later (input minimum and output maximum
delays) or no earlier (input maximum and output minimum delays) than the
references of flat timing and of sign-off at each corner, found again at
every reading (Top: port references in the last repair stage).

In ``func`` the scan inputs and outputs are false paths, because the tester
drives and reads them only while the chains shift, and every partition scan
input reaches only the scan inputs of its flops. In the flow's own mode
``scan_en`` has six periods for setup, since sign-off holds it constant in
both modes.

Partition ports
~~~~~~~~~~~~~~~

Partition ports are budgeted from the mean clock arrival at the partition's
port registers, at each corner. Most ports keep 50% of the period (370 ps)
inside the partition. The buses that run between lanes and table, and the
write buses from the top, keep less, because the top's wire takes most of the
cycle. The table gives the budgets as the partitions' constraints set them.
In ``shift`` each port keeps the same share of 5 ns. A minimum input delay
below 0 keeps that much hold in hand, and a minimum output delay below 0
promises that much hold.

===========================================  ======  =========  ===========
ports                                        inside  minimum    flow, once
                                                     delay      the tree
                                                                stands
===========================================  ======  =========  ===========
lane response inputs ``tbl_rsp_*``           259 ps  0          -6 ps
lane write inputs ``cfg_*``                  259 ps  0          -6 ps
table request inputs ``req_*``               259 ps  0          0
table write inputs ``cfg_wr_*``              259 ps  0          0
table response outputs ``rsp_*``             259 ps  -35 ps     -35 ps
lane bus outputs ``tbl_req_*``               185 ps  0          0
lane ``tbl_drained``, ``evt_drop``           185 ps  0          0
other lane inputs                            370 ps  -40 ps     -46 ps
other table inputs                           370 ps  -40 ps     -40 ps
other outputs                                370 ps  0          0
===========================================  ======  =========  ===========

The shares come from flat timing of the same buses. Flat timing of the routed
top (run top-31, with lane-13 and table-14) splits each worst bus path at SS
into the launching level's part, from its mean clock arrival to its pin, the
top's wire from pin to pin, and the capturing level's part, from its pin to
the register with the setup time and the register's offset from the mean.
The flat slack also counts the 22 ps uncertainty, 24 ps of common trunk and
the offset between the levels' mean arrivals.

==========================  ===========  ==========  ===========  ==========
bus                         launching    top         capturing    flat slack
==========================  ===========  ==========  ===========  ==========
table response to lane 1    175 ps       451 ps      175 ps       -31.5 ps
lane 1 request to table     150 ps       332 ps      180 ps       +53.0 ps
top write to lane 0         --           633 ps      177 ps       -29.9 ps
top write to table          --           470 ps      168 ps       +113.8 ps
==========================  ===========  ==========  ===========  ==========

A level timed alone reads its own part 15 to 25 ps worse than flat timing,
since a port path takes the derates on the whole latency of both clock paths
(the reference register's and the port register's), with no common path
credited. That spread is about 42 ps at SS and 24 ps at FF in both levels.
A capturing register also needs its data delay for hold at FF against a
minimum input delay of 0, which is the uncertainty, that spread and the hold
time, about 37 ps at FF. Hold buffers take 2.2 to 2.5 times their FF delay
at SS, so the input buffer and hold cells take about 90 ps at SS. Alone,
the lane's response inputs took 189 ps in lane-13 and the table's response
outputs 200 ps in table-14, against 185 ps.

At 30% (222 ps) the window between setup and hold stayed too narrow for the
steps of hold repair. In lane-24 the response inputs held setup by 6.4 ps and
missed hold by 0.9 ps at FF, and with 3 ps more hold in lane-25 they missed
setup by 10.7 ps. In table-24 replica 3's response outputs, 90 um from
their pins across three SRAM columns, took 232 ps. Every bus input and the
table's response outputs therefore keep 35% (259 ps). The lane's request and
event outputs met 185 ps alone and took 150 ps in flat timing, so they keep
25%.

The top's wire on the response bus then has 222 ps, plus the common trunk
and the table's earlier mean arrival (together 52 ps in top-31). The wire to
lane 1 took 451 ps through BUFx2 and BUFx3 repeaters of 40 to 75 ps each, and
the write bus to lane 0 took 633 ps from the top's mean arrival, so both fail
in flat timing until the top's wire is faster or the retiming registers of
Table round trip are added. The shares move no time between the levels'
totals, and flat timing judges each bus as a whole.

The top's wire was made faster, and the retiming registers were not added
(``TABLE_RTT`` is 5). Repair in the top may not use BUFx2 or BUFx3, which
took the table's response to lane 0 from -115.0 to -32.1 ps in the top's own
timing (top-31). Each lane's write bus leaves from a register of its own
beside the lane, because the shared register stood beside lane 3 and missed
by 167.3 ps into lane 0 (top-43). Flat timing of top-80 reads -17.8 ps from
the table to a lane and -5.9 ps from the top to a lane.

The hold budget of a bus is not split between its ends. The table's response
outputs hold 35 ps past its mean arrival (an output minimum delay of
-35 ps), which they met without any hold cell in table-10. A lane may not
count on it, because the sign-off limits hold every minimum input delay at 0
or below, so the lane's response and write inputs keep a minimum delay of 0
and their hold cells. Once the tree stands, the flow's own mode gives every
lane input 6 ps more hold in hand, since the flow times every corner against
one reference register and sign-off against the nearest to the mean at each
corner, which read their hold up to 4.7 ps worse.

Targets
-------

==================  =========================================  ===========================
target              limit                                      measured by
==================  =========================================  ===========================
setup               SS (0.63 V, 100 C), 22 ps uncertainty      sign-off timing, flat timing
hold                SS and FF, 8 ps uncertainty                sign-off timing, flat timing
top port delays     370 ps in (north), 300 ps out (south),     sign-off constraint check,
                    50% of the period on the west edge         both modes
SLVT share          at most 32% of cells at each level         our cell-mix script
utilization         lane 56%, table 62%                        our floorplan script
channels            at most 12 um                              our floorplan script
clock               insertion 650 ps, skew 120 ps (60 ps in a  flat timing (our script)
                    partition), taps within 15 ps
hold buffers        under 7% of cell area at each level        our cell-mix script
static IR drop      3% per rail, 6 mW per SRAM                 sign-off IR at each level,
                                                               the top's with every
                                                               partition's power
table round trip    at most 7 cycles                           lane assertion, every run
lane latency        at most 19 cycles (22 at the pins)         lane assertion, testbench
throughput          at least 304.88 Mpps a lane                workload run
==================  =========================================  ===========================

Sign-off counts a level's own registers and bounding box only, so our own
scripts measure the clock and utilization targets at every level.

Scan
----

Chains hold at most 300 flops and never leave their level. The chain count of
each level is fixed at the first synthesis, because the scan ports join the
die's west edge, which is frozen with the outline. It is set for the largest
design that the latency headroom allows, about 1.45 times the first flop count
(Design review, R13). The first synthesis counted 19,095 flops in a lane,
where the plan had estimated 15,700, 1,205 in the table and 12,395 in the
top. A lane therefore has ceil(1.45 x 19,095 / 300) = 93 chains, the table 6
and the top 60, 438 in all (``SCAN_CHAINS``), and the west edge has 876 scan
pins (First synthesis of the table and the lane).

The lane's chains follow its clock gates, each gate's flops nearest first,
because a shift step from one gated branch to another missed hold about one
time in three. Such steps fell from 12,299 to 226 and the lane's hold cells
from 8.04% to 3.73% of its cell area (close-1, Lane closure at the routed
stage). The table's chains take their flops in strips of equal count, west
to east. The top's follow its clock gates like the lane's: stitched in
strips, a chain stepped between the two gated entries of each skid at
almost every flop, and 3,200 hold cells (11.7% of their area) stood on those
steps in top-150.

Verification
------------

The specification and a packet-level reference model in SystemVerilog come
before the RTL. The top-level testbench, written from the specification alone,
checks every egress beat against the model and each packet's latency at the
pins. Partitions are tested where they stand, by the top's bench.

* Bench runs: the workload (back-to-back 144-byte packets with a 74-byte IPv6
  VXLAN push on every lane), random ``ing_valid`` and ``egr_ready`` patterns,
  back-to-back one-beat packets, long packets at one beat per cycle each way,
  back to back and refilling after egress stalls, pops of 64 to 96 bytes with
  ingress gaps of 0 to 8 cycles, back-to-back configuration packets under
  full traffic, templates rewritten while ``egr_ready`` toggles, every drop
  case, planted single and double errors, reset in mid-traffic at 32 cycles
  from a random start state with a transfer in the first cycle after it, a
  lane held with a released template (counter 9), and packets sent after a
  write's reply on lane 0 and another lane.
* RTL assertions: the table round trip of exactly ``TABLE_RTT`` cycles, no
  lookup and write in one SRAM cycle, and the lane latency. A deliberate fault
  shows each assertion firing once.
* A scan shift simulation through every chain, and a short four-state
  simulation in which no control output is unknown after reset.
* Equivalence of every netlist that the flow writes with the RTL.
* Sign-off of each partition and then the top, with the early check on every
  level in CI.
* Flat timing across both levels with extracted parasitics at SS and FF, for
  setup, hold, insertion, skew, tap arrivals and cross-partition hold.
* Our own scripts for the targets that sign-off does not measure: utilization,
  channels, SLVT and hold-buffer shares, pin sides, keep-out, macro
  orientation, chains and routing layers.
* The top's sign-off drop, loaded with every partition's power from its own
  run at its supply pins.

Changes since the outline was frozen
------------------------------------

The RTL and the outline were frozen at commit a15bd03. The changes below came
after it, each for a reason that a run showed, and each is named by its
commit and the record that shows it. The die, the partitions' outlines and
places, their pins and the lane's pipeline are unchanged, and the table's
retiming fallback was not taken.

RTL
~~~

* 660476c. The skids' data registers load on registered state alone, and the
  top's egress skid writes two entries in turn and reads the older through a
  mux on a registered select. Flat timing of top-31 read -59.2 ps from
  ``egr_ready`` and ``ing_valid`` into the skids' clock-gate enables (Top
  ports and buses, Design review T1).
* 61b4a8a. The egress skid keeps its read select in eight registers, one for
  each 73-bit slice. One select with 578 loads missed the output budget by
  58.9 ps in top-36 (Top ports and buses).
* 40de132. Each lane's template write bus has its own second-stage register,
  loaded in the same cycle as before. The shared register stood beside lane 3
  and missed by 167.3 ps into lane 0 in top-43 (Top ports and buses).
* 4c78d70 and 9b3ee8e. Each entry of the egress skid, and each lane's write
  registers, stand in their own generate block, with no change of function.
  The rtl check of sign-off runs top-51 and top-54 read the arrays written
  from gated clocks as memories and stopped (Whole sign-off run of the top,
  The third whole run).
* 212a0dd. The counters take each pin straight into a register and gate the
  keep bits by the registered transfer a stage later, with the same three
  stages. The transfer's 64 AND gates and the hold cells behind them missed
  setup by 208.0 ps in flat timing of top-62, and top-80 reads -26.4 ps (Pin
  registers of the top's counters).
* 211693e. The lane's body FIFO and credit hold 14 beats, where they held
  11 (Body FIFO depth). The testbench's rate run read one 1,500-byte packet
  with pop 50 under push 74 every 25 cycles instead of 24, and an idle
  cycle after a 20-cycle egress stall (Design review B1).

Floorplan and regions
~~~~~~~~~~~~~~~~~~~~~

* 6a7c18c. The lane's bus port registers stand in regions beside their pins.
  In lane-10 some stood 87 um from their pins and missed setup by 30.0 ps at
  sign-off (Partition timing at the bus ports).
* 6b0a339 and 85b4f13. The table's response registers stand in a region at
  each lane's pins, in the channel west of that lane's replica, with a 3 um
  strip left at the west edge for the ports' buffers and hold cells. The
  placer had left them up to 120 um above their pins, and the lookup inputs'
  buffers then stood 30 um east of theirs (Table closure at the routed stage,
  Partition bus ports at sign-off).
* 7cea413. A soft blockage covers the west column. About 6,700 cells went
  there with the partitions' new views, and global routing failed (Clock
  insertion of the partitions and trials of the top's tree).
* 1675776. The reply stage stands in a region at lane 0's south-west corner.
  Spread along the west column, its gate's tree took insertion to 758.2 ps in
  top-44, against 661.6 ps in top-51 (same record, Reply stage region).

Clock tree and trunk
~~~~~~~~~~~~~~~~~~~~

* f73ac08. The H-tree takes INVx13 repeaters, the strongest inverters, on
  every branch, and the table's branch has one inverter more where a lane has
  its tap buffer, in place of the stronger repeaters that the plan gave it.
  Its tap comes 4 to 13 ps after the lanes' on estimated wires, and came
  6 ps before them routed in top-51 (Top from placement to GDS).
* f709bd2 and 14f2450. The lane's tree is built of LVT buffers and the
  table's of RVT, and both come to a mean insertion of 280 ps at SS. The
  lane's RVT tree took 365 ps and the table's stood about 100 ps ahead of the
  lanes', and LVT cost the table 8 ps of setup and a view of 765 ps (Clock
  insertion of the partitions and trials of the top's tree).
* 5344608. The table's tree is bounded at 20 ps of skew, which brought its
  view's minimum period from 771.1 to 727.2 ps (Table closure at the routed
  stage).
* 6aeb360. The lane's tree aims at 40 ps of slew. At 55 ps its bus port
  registers hung on gates fed over about 90 um of bare wire (Lane closure at
  the routed stage).
* 2d2cf88. Risers from each lane's drop end in roots in both strips, the
  top's clock gates hang on roots of their own, and the drops keep clear of
  the supply stacks. The top's registers had stood from 468 to 740 ps in
  top-28 (Clock insertion of the partitions and trials of the top's tree).
* 56b7d1b and 77d2d17. Delay chains bring each root and gate of the top to
  the partitions' mean arrival, and the split is re-derived as 340 and
  310 ps. Skew among the top's registers went from 209.2 ps in top-31 to
  55.5 ps in top-42 (same record, Delay chains to the partitions' mean).
* 537fe17. The routed repair trims those chains on extracted wires. The
  units stood up to 30 ps either side of the mean in top-51 (Top clock units
  on routed wires).
* 7815121. The trunk nets driven from the west column keep four times the
  least spacing. The column's coupling put lane 0's tap 8 ps after the others,
  and the tap spread went from 14.6 to 8.0 ps in top-52 (same record).
* c257304. The top's clock gates take ICGx2 in LVT and stand beside their
  roots. Among their registers, 95 um from the root, lane 3's ingress gates
  took the root's wire as their load and scaled between corners unlike the
  rest of the tree (The top's clock units and the inputs' window).
* 720e612. The routed trim judges each unit at SS and FF together and sizes
  the first chain buffer. Balanced at SS alone, lane 3's ingress registers
  stood 17 ps after the top's mean at FF; the spread of the top's registers
  went from 10.5 and 8.3 ps (SS, FF) in top-84 to 6.5 ps at both in top-98
  (same record).
* a3c3056. The split of the insertion is re-derived from the signed-off
  partitions: 326 ps from a tap to a partition's registers (the deepest of
  lane-30 and table-27, 325.3 ps, timed flat with top-101) and 324 ps from
  the pin to the taps; a root of the top is held to 650 ps less its own
  arrival. The first split (340 and 310 ps) had put the decoder's early
  root, whose chain brings its registers to the partitions' mean, 44.5 ps
  over (Clock, above).
* 6ae2845 and 8c425b6. The trunk runs on M8 and M9 at 0.04 um with SLVT
  repeaters, and the table's branch leaves the climb at the centre. On M6
  and M7 sign-off's extraction priced the trunk apart from the flow's, and
  with 0.032 um wire there the table's tap came 49.4 ps after the earliest
  lane's. The tap spread is 5.6 ps in top-111, and the top's estimates take
  layer values for M8 and M9 (The trunk in sign-off's extraction, Trunk on
  M8 and M9).
* 931cf73. The trunk runs on M6 and M7 at 0.032 um, within the top's
  layer limit, with repeaters at each corner; the table's branch leaves the
  clock pin through a buffer of its own and runs along the south strip; and
  the registers that take the top's inputs stand 4% ahead of the partitions'
  mean at FF and 2% at SS. The trunk on M8 and M9 failed the top's routing
  check on 280 nets in the whole run of top-116. Tap spread 2.2 ps,
  sign-off hold at FF -10.5 ps against -75.3 ps, and sign-off setup
  -69.6 ps against +0.6 ps (The trunk on M6 and M7, and the input registers
  ahead of the mean).
* 7927bc4. The top's layer values are set from the floorplan on and stamped
  with it. A local build had kept a floorplan made with them, the clean
  build of ci-20 made one without, and the two trees differed (same record).
* 465ec43. The ingress skids' gated units take LVT delay chains. With RVT
  the routed trim had left them 22.6 ps ahead of their aim at FF, and the
  port registers 40.1 ps from the mean at FF against 37 ps; with LVT the
  clocks check passed (same record, top-138).
* 475189b, 46d4905 and 742dde3. Each lane's input roots take the clock from
  an early stage of its branch or of the table's, and their chains the
  threshold voltage whose ratio fits; the routed trim chooses each chain's
  count and master; units whose input registers also drive outputs lead 1%
  at FF, the others 5%, and none at SS; the top's repair takes LVT hold
  cells and aims at 10 ps of hold. Sign-off setup went from -68.2 ps on 412
  ends to -34.3 ps on 148, hold at FF from -11.8 ps on 280 ends to -7.6 ps
  on 61, flat setup from -82.7 to -30.7 ps, and the hold cells from 15.15%
  to 18.93% of the top's cell area. With a lead of 3% for those units the
  port registers stood 44.5 ps from the mean at FF against 37 ps (same
  record, section Input roots on early stages).

Power grid
~~~~~~~~~~

* ff614b0. The top's stacks keep six rows of cuts from M5 to M8 and five
  columns of square V6 cuts onto a partition. The sign-off drc of top-28
  found M6 and M7 pads over the width limit and V6 cuts too close at the
  stacks (DRC at the top's supply stacks).
* 16b728c and 4523da6. M9 straps that reach into the keep-out are pins up to
  its south edge, and M9 is 0.8 um wide at 5.4 um a net. The sign-off drop of
  top-51 read 6.10% on VDD at the table, and top-61 reads 1.21% (Supply drop
  of the top with the partitions' currents).
* The sign-off drop of the top is loaded with each partition's power from
  that partition's own run, first in top-51, where the plan gave this loading
  as not built (same record).

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

* 6a7c18c and ffc59f5. The table's response outputs promise 35 ps of hold,
  and every partition input keeps a minimum delay of 0. A credit of 25 ps at
  the partitions' bus inputs failed the sign-off constraint check in CI run
  ci-3, since the limit holds every minimum input delay at 0 or below
  (Partition timing at the bus ports).
* 2bdd360 and d70aa1c. Bus inputs and the table's response outputs keep 35%
  of the period, and the lane's request and event outputs 25%. At 25% and
  30% the bus ports missed sign-off slack (Partition bus ports at sign-off,
  and Timing budgets above).
* a21e554. The lane's flow gives every input 6 ps more hold once the tree
  stands. Sign-off's reference register at each corner read hold up to
  4.7 ps worse, and lane-26 missed by 4.8 ps (same record).
* 89d6267. The table's hold repair before routing uses no HB3 or HB4 cells
  and a margin of -10 ps. The estimated wires read hold 10 ps worse, and the
  lookup inputs went from -21.4 to -0.9 ps at sign-off (same record).
* 728e653. Repair in the top may not use BUFx2 or BUFx3. Strings of BUFx2
  took about 540 ps from the table to lane 0 (Clock insertion of the
  partitions and trials of the top's tree, Buffers of the top's buses).

Flow
~~~~

* 696c6a2. The lane's scan chains follow its clock gates. A shift step
  between two gated branches missed hold about one time in three (Scan, and
  Lane closure at the routed stage).
* 8a9c4ae and 844e0c2. The final report and the routed repair read the
  constraints after the routed wires are extracted. Read earlier, the
  reference register stood up to 10 ps off the routed mean (Table closure at
  the routed stage, Lane ingress inputs: hold cells that setup paid for).
* 2b2b624 and 50f7190. The routed repair of the lane (2 ps margin) and of the
  top (5 ps) pads no end that already meets its margin. In lane-28 it padded
  417 ends that held 5 to 25 ps, and ten inputs missed setup by up to 2.0 ps
  (Lane ingress inputs: hold cells that setup paid for).
* 720e612 and afe2adc. After the top's routed repair, hold cells on setup
  misses go where their paths keep 5 ps of hold at FF without them, and RVT
  cells on setup misses take their LVT twins where the same margin holds. A
  port path gets no reconvergence credit, so an input's minimum delay of 0
  asks for about 86 ps of data delay at FF, which RVT hold cells pay for 2.3
  to 2.7 times over at SS. Flat setup went from -26.4 ps on 2,039 ends in
  top-84 to -22.2 ps on 53 ends in top-98, and flat hold at FF from -9.5 to
  +0.4 ps (The top's clock units and the inputs' window).

* 09f840c. The top's scan chains follow its clock gates, the egress skids'
  entries keep their output nets free of hold cells, so that one string
  behind the output select pads both, and the table's tap buffer is BUFx12f.
  The top's hold cells went from 18.93% to 16.68% of its cell area in
  top-151 (Top: hold cells, and repair on sign-off's parasitics).
* 7c05f8e and 81f2d6a. The top's routed repair takes out every hold cell
  whose paths keep 8 ps of hold without it and steps the others down, and a
  last stage repairs the top on the parasitics that OpenROAD extracts as
  sign-off does, in rounds that are taken back where they lose. Flat timing
  reads every level with that extraction. Sign-off setup at SS went from
  -34.3 ps on 148 ends in top-150 to -1.9 ps on 18 ends in top-165, hold
  from -7.6 ps at FF to met at every corner, and the hold cells to 13.24%
  (same record).
* c57928d. The units that take only inputs stand 1% behind the partitions'
  mean at SS, because sign-off reads the inputs' setup 2 to 4 ps worse than
  the last repair stage. The whole run of top-168 passes (SIGNOFF PASS),
  setup by 2.7 ps and hold by 3.2 ps, with hold cells at 12.95% (same
  record).
* f124942 and d497306. The last repair stage reads the ports against
  registers of the top that bound the reference registers of flat timing
  and of sign-off's sessions at each corner, its margins fall to 2 ps of
  hold and 1 ps of setup, and each round first takes out hold cells with 4
  ps of room. Flat hold went from -9.8 ps at FF on 899 egress outputs and
  -4.7 ps at SS on 3 inputs to +0.9 and +1.8 ps, flat setup at SS on the
  top's ends from -6.8 to -0.1 ps, and the hold cells to 12.59% (Top: port
  references in the last repair stage).
* 45dd1da and 9a4f36a. The last repair stage ends with a round that changes
  threshold voltages only. Paths between registers take faster twins up to
  6 ps of setup, and hold cells between registers that the router's
  extraction reads below 2 ps take their RVT twins, because that extraction
  puts the tree's registers up to 19 ps earlier against the egress units'
  registers than sign-off's does, and the hand-off views are written from
  it. The flow's final report at the top went from setup -19.3 ps and hold
  -4.8 ps to -13.3 and +2.0 ps, the hand-off model's minimum period at SS
  from 758.2 to 752.3 ps, and flat setup at SS on the top's ends from -0.1
  to +1.0 ps (Top: paths between registers in the last repair stage).

Figures put right
~~~~~~~~~~~~~~~~~

These parts of the plan disagreed with the files already at the freeze, and
were brought to them:

* Scan. The chains are 93 a lane, 6 for the table and 60 for the top (438),
  from the first synthesis, where the plan still gave its estimates (76, 8
  and 58).
* Clock. The partitions' inputs keep 40 ps of hold in hand, as their
  constraints set, where the plan gave about 70 ps.
* Partition ports. The table now gives the minimum delays as set, with the
  flow's own margins once the tree stands.

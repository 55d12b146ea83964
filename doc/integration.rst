Capstan-ENCAP integration notes
===============================

Capstan-ENCAP sits between the packet buffer and the MAC of four 400GbE egress
ports, and the switch carries 16 of them. It is a hardened ASAP7 block of
539.46 x 449.55 um on one clock of 740 ps, with four 512-bit ingress streams
on its north edge, four egress streams on its south edge, and clock, reset and
scan on its west edge. What it does at its ports is given in Capstan-ENCAP
interface, and its sizes and budgets in Capstan-ENCAP implementation plan. The
views that the chip takes, and the command that builds each of them, are
listed under Hand-off views below.

Figures below name the run that measured them. The clock figures come from
the clock notes (Clock arrival and cross-partition hold) on the routed top of
run top-189 (commit 99dea9c), with the partitions of lane-35 and table-33.
The power and hand-off figures come from the whole sign-off runs of ``make
signoff`` on the same commit (signoff-5).

Streams
-------

Each lane follows the stream rules of Capstan-ENCAP interface, Stream rules,
at both edges. The chip may rely on the following.

* A lane moves one beat per cycle with no idle cycle between packets while
  its input keeps up, which is 400GbE line rate for frames of 144 bytes and
  more with a 74-byte push.
* A packet that finds its lane empty, with ``egr_ready`` high, leaves at most
  22 cycles after its first beat is accepted.
* Packets leave a lane in the order that they entered, less the dropped ones.
* Configuration replies are 64-byte packets with EtherType 0x88B5 that leave
  on lane 0's egress between data packets. The MAC side must pass them to the
  switch's control path.

Clock
-----

``clk`` enters at the middle of the west edge (y = 224.80 um, on M4). It runs
at 1.351 GHz in function and at 200 MHz in scan shift. The block is signed off
with a BUFx4_ASAP7_75t_R driving every input, ``clk`` included, so the chip
must drive ``clk`` at least that strongly and close to the pin.

An H-tree in the top carries the clock to five taps, one on each partition's
clock pin, and each partition builds its own tree below its tap. The top's
own registers hang on roots beside the lanes' drops, and those that take the
block's inputs stand ahead of the rest at FF. Arrivals from the pin, run
top-189:

=======================================  ========  ========  ========
arrival from ``clk`` (ps)                SS        TT        FF
=======================================  ========  ========  ========
taps, earliest to latest                 303.6 to  262.3 to  245.0 to
                                         310.1     268.1     250.6
registers, latest (insertion)            626.1     506.1     445.0
top's registers, mean                    546.3     439.3     383.5
partitions' registers, mean              542.1 to  437.0 to  383.5 to
                                         560.3     444.9     388.9
=======================================  ========  ========  ========

The insertion limit is 650 ps at SS, which top-189 meets with 23.9 ps to
spare at lane 0's registers. The means are those of flat timing, each
register taken midway between its early and late arrival.

What the neighbours must meet:

* The packet buffer's and the MAC's registers that face the block must be
  clocked at the reference arrival of each corner, within the window that
  Hand-off views (Reference arrival) gives. Any other difference between
  their clock and that arrival comes out of their own share of the port
  budgets below, in setup and in hold alike.
* The chip's clock must not be gated or stopped while ``rst_n`` is low, since
  the reset is synchronous.

Port timing
-----------

Every port delay counts from the reference arrival above, at each corner. An
input delay is the time that the neighbour may take after the reference
arrival, and an output delay is the time that the neighbour needs ahead of the
next reference arrival. Inputs are timed with a BUFx4 driver and outputs with
a 10 fF load. A neighbour that drives more weakly, or loads more, must add a
repeater.

==================  ======  =====  =====  ========  =========  ========  =======
ports               edge    dir    pins   layer     ``func``   shift     minimum
==================  ======  =====  =====  ========  =========  ========  =======
``ing_*``           north   in     2568   M5        370 ps     2500 ps   0
``ing_ready``       north   out    4      M5        370 ps     2500 ps   0
``egr_*``           south   out    2312   M5        300 ps     2500 ps   0
``egr_ready``       south   in     4      M5        370 ps     2500 ps   0
``rst_n``           west    in     1      M4        370 ps     2500 ps   0
``scan_en``         west    in     1      M4        constant   constant  none
``scan_in``         west    in     438    M4        not timed  2500 ps   0
``scan_out``        west    out    438    M4        not timed  2500 ps   0
==================  ======  =====  =====  ========  =========  ========  =======

* Minimum delays are 0. An input must therefore not change before the
  reference arrival, and an output may change from that instant on, which the
  neighbour's hold check must allow.
* Each lane's ``ing_*`` pins stand above that lane and its ``egr_*`` pins
  below it, lane 0 westmost. The exact places are in the hand-off LEF.
* ``scan_en`` is held constant in each mode (0 in function, 1 in shift) and
  changes only between shift and capture, as under Scan below.

Reset
-----

A reset is a reset of the whole clock domain, the packet buffer's and the
MAC's stream logic included. The chip must reset them together with the block.

* ``rst_n`` is synchronous and active low, and must stay low for at least 32
  cycles of ``clk``, with the clock running.
* The top registers ``rst_n`` twice before it reaches the partitions, which
  register it once more. ``ing_ready`` is low from cycle A + 1, where A is
  the first edge that samples ``rst_n`` low, and ``egr_valid`` from cycle
  A + 2, so no beat is accepted while the registers behind the pins are in
  reset. ``ing_ready`` is high again in cycle B + 4, where B is the first
  edge that samples it high (Capstan-ENCAP interface, Reset).
* A reset clears the valid bits of the pipelines and skids, restores the
  response credits and clears the counters. Frames in flight are discarded
  at both edges. The packet buffer must start again at a packet boundary, and
  the MAC must discard a frame that it has not seen end.
* A configuration packet in flight gets no reply. Table and template contents
  are kept across a reset, and are undefined after power-up.

Configuration
-------------

Configuration packets travel on lane 0's ingress and are answered on lane 0's
egress. Capstan-ENCAP interface, Configuration packets, gives the formats in
full. A packet is a configuration packet when its first beat has keep bits 12
and 13 set and bytes 12 and 13 equal to 0x88 and 0xB5. Only its first beat is
read, and it never reaches the lane.

======  ==========================  =========================================
opcode  operation                   reply data
======  ==========================  =========================================
1       write table entry           the request's data
2       write template word         the request's data
3       read counter                the counter in bits 47:0, zero above
4       write raw table word        the request's data
======  ==========================  =========================================

* Every request gets exactly one 64-byte reply with EtherType 0x88B5, the MAC
  addresses swapped, the opcode with bit 7 set, the tag returned and a status
  in byte 34 (0 done, 1 bad opcode, 2 short, 3 push too long, 4 bad
  address). A request with a non-zero status changes nothing.
* Replies leave between data packets, never inside one, in the order of
  their requests. The MAC side must pass them to the switch's control path.
* The block carries out one request at a time and spaces its own writes at
  least 8 cycles apart, so software need not pace its requests. A write
  takes effect before its reply is sent.
* Lane 0's ingress is held for data packets only between packets, while the
  block carries out a request. ``ing_ready[0]`` is then low wherever the next
  beat would start a packet, for 16 cycles after the edge that accepts the
  request's last beat if it is a write that is carried out and 8 cycles for
  any other request, starting later if the request waits for the one before
  it (Capstan-ENCAP interface, Writes). A data packet already begun is never
  held, and no packet is taken in behind a request that waits.

Scan
----

``scan_in`` and ``scan_out`` carry 438 chains, each of which starts and ends
in one level. The chains were traced on the final layouts of top-101, lane-30
and table-27 (``build/LEVEL/scan_chains.json``, which also lists every
chain's flops in order).

======================  ==========  ======  ============  ================
pins                    level       chains  flops each    inverting chains
======================  ==========  ======  ============  ================
``[0]`` to ``[59]``     top         60      239 to 240    8
``[60]`` to ``[65]``    table       6       201           6
``[66]`` to ``[158]``   lane 0      93      205 to 206    55
``[159]`` to ``[251]``  lane 1      93      205 to 206    55
``[252]`` to ``[344]``  lane 2      93      205 to 206    55
``[345]`` to ``[437]``  lane 3      93      205 to 206    55
======================  ==========  ======  ============  ================

The ``scan_in`` pins stand on the west edge between y = 396.1 and 444.5 um,
and the ``scan_out`` pins between y = 4.6 and 48.6 um, both on M4 and not in
index order. An inverting chain delivers at ``scan_out`` the complement of
the bit that entered at ``scan_in``.

Shift protocol:

1. Hold ``scan_en`` high and run ``clk`` at 200 MHz (5 ns). ``scan_en`` also
   holds every clock gate open.
2. Shift 240 cycles, the length of the longest chain, to load every chain,
   since all chains shift at once. ``scan_in`` may change from the reference
   arrival on and must be stable 2.5 ns later. ``scan_out`` is valid 2.5 ns
   before the next edge.
3. Bring ``scan_en`` low for the capture cycles and high again to unload. It
   must change at least one shift period before the next clock edge, since
   sign-off times it as constant in each mode.

Power
-----

VDD and VSS are on the block's M9 straps, 100 of each net, 0.8 um wide at a
5.4 um pitch over the height of the die, with M8 straps 1.6 um wide at a
10.8 um pitch below them. The 22 M9 straps that cross the keep-out are pins
only up to its south edge. The block's drop was analysed with every M9 pin
held at the supply over its whole length, so the chip's grid above M9 must
reach every pin of each net along its length. The drop in that grid is
outside the block's share.

The static drop limit is 3% per rail, shared between the levels because their
drops add: 1.0% inside each partition and 2.0% in the top. Power and current
per rail at TT, 0.7 V, with the workload's activity, come from the whole
sign-off runs of signoff-5 (lane-35, table-33 and top-189, commit 99dea9c).
The top's run counts the whole block, so its own cells are its figure less
the partitions'.

==================  ==========  ================  ===============  ===========
level               power (mW)  current (mA)      drop VDD / VSS   share
==================  ==========  ================  ===============  ===========
lane (each of 4)    95.8        136.9             0.36% / 0.39%    1.0%
table               165.4       236.3             0.62% / 0.63%    1.0%
top's own cells     51.2        73.1              1.19% / 1.18%    2.0%
block               599.8       856.9             1.82% at most    3.0%
==================  ==========  ================  ===============  ===========

* The top's drop is taken with each partition's power drawn at its
  instances, so it covers the path from the M9 pins to every partition's
  supply pins. A rail's drop to a cell is the top's drop plus that
  partition's own, at most 1.58% to a lane cell and 1.82% to a table cell
  when the worst points of both levels are added.
* The SRAMs made 59.1 mW of a lane and 156.8 mW of the table in the runs of
  lane-13 and table-14, against the specification's estimate of 6 mW each.

Keep-out
--------

A keep-out of 60 x 60 um at the block's northeast corner (x = 479.46 to
539.46 um, y = 389.55 to 449.55 um) is left for the chip's thermal diode and
process monitor. The block puts no cells, pins or M1 to M7 wires there, and
the top's final layout carries routing blockages on M1 to M7 over it. The chip
may place its devices there and reach them on M1 to M7 across the north or
east edge. Only M8 and M9 may cross it, and the hand-off LEF shows what does.
The table stands 37.5 um below it and lane 3 67.5 um to its west (run top-31).

Hand-off views
--------------

``make handoff`` writes the views from the routed top and its partitions into
``build/handoff/`` and then checks them. None of them is committed, so each is
rebuilt from whatever layouts the build folder holds. Views and checks took
2 min 33 s together on four threads (run handoff-1, on the layout of top-31).

===============  =====================================  ==========================================
view             files                                  contents
===============  =====================================  ==========================================
GDS              ``capstan_encap.gds``                  the top's final GDS, which holds the
                                                        partitions' own. ``fakeram_256x128`` stays
                                                        an empty cell, because the kit has no
                                                        layout for it: the chip merges the SRAM's
                                                        layout under that name.
LEF              ``capstan_encap.lef``                  outline, signal pins as laid (M4 and M5 on
                                                        the edges), VDD and VSS on the M9 pins and
                                                        M8 straps, M1 to M7 closed over the die but
                                                        for the keep-out, the other supply metal of
                                                        M8 and M9 as obstructions
Liberty          ``capstan_encap_SS.lib``, ``_TT``,     timing model of the functional mode, one
                 ``_FF``                                corner a session
netlist          ``capstan_encap.v``,                   the top with the partitions as cells, and
                 ``encap_lane.v``, ``tunnel_table.v``   each partition with its SRAMs as cells
SPEF             ``capstan_encap.spef``,                one extraction a level, read into every
                 ``encap_lane.spef``,                   copy of a partition (``read_spef -path``)
                 ``tunnel_table.spef``
SDC              ``capstan_encap_func_SS.sdc`` and so   the sign-off constraints of each mode at
                 on, for ``func`` and ``shift`` at SS,  each corner, every port delay counted from
                 TT and FF                              the edge at ``clk`` plus the reference
                                                        arrival below
===============  =====================================  ==========================================

The kit has one set of extraction rules, so each level has one SPEF, which is
used at every corner.

Reference arrival
~~~~~~~~~~~~~~~~~

The sign-off command counts port delays from the register nearest the mean
clock arrival of the top's own registers (partitions are left out as macros),
at each corner. The hand-off SDC states that arrival as a number, so that the
file stands without the layout. The packet buffer's and the MAC's registers
that face the block must be clocked at this arrival, within the window below.

A neighbour clocked late takes the difference from the block's input setup
and output hold slack, and one clocked early from its input hold and output
setup slack. The window is the least of those slacks in flat timing under the
hand-off constraints of ``func``. Figures of signoff-5 (top-189):

======  ==============================  ============  =============
corner  arrival after the edge at clk   may be late   may be early
======  ==============================  ============  =============
SS      546.4 ps                        60.5 ps       35.0 ps
TT      439.4 ps                        40.1 ps       43.9 ps
FF      382.8 ps                        26.3 ps       36.6 ps
======  ==============================  ============  =============

The window holds for the block's side of each port only. The neighbours' own
paths keep their budgets, and their own tree's variation comes out of their
share. ``shift`` has the same arrival, and its window was not measured.

Timing model
~~~~~~~~~~~~

The model is written flat, from the routed netlists and parasitics of every
level, with the functional constraints less their port drivers, since the
model would count the clock port's driver into every arc. A model written on
the partitions' own views left out the table's paths between registers, and
its minimum period at FF was 426.8 ps against 444.8 ps in flat timing.

* Time the model with the hand-off SDC, derates included. Its setup and hold
  arcs hold the derates of the paths inside, and its clock-to-output arcs take
  the cell derate like any cell's.
* ``scan_in`` has no arcs and ``scan_en`` is held low, as in ``func``. The
  model keeps arcs to ``scan_out``, which the SDC takes as false paths. Shift
  timing is to be run on the netlists and SPEF with the ``shift`` SDC.
* The minimum period is 752.3 ps at SS, 553.1 ps at TT and 542.6 ps at FF
  (signoff-5, on top-189). The model is written from the router's own
  extraction, on which the top misses setup by 13.3 ps on a byte counter
  of the egress path, where sign-off's extraction passes it
  (Capstan-ENCAP plan, Clock).

Checks
~~~~~~

==============================  =============================================  =========================
check                           what is compared                               top-101 (handoff-4)
==============================  =============================================  =========================
``handoff-gds-check``           one top cell over the die, four lanes and the  pass
                                table drawn, no empty cell but the SRAM
``handoff-lef-check``           outline against the DEF's die; every pin's     pass: 5,767 signal pins,
                                shapes, direction and use against the DEF;     602 supply straps
                                signal pins on the edge and on M2 to M7;
                                supply pins holding the DEF's pin shapes;
                                each M8 and M9 strap a pin or an obstruction;
                                M1 to M7 closed over exactly the die less the
                                60 x 60 um keep-out
``handoff-ports-check``         each netlist's ports against its RTL module    pass at all three levels
                                as synthesis elaborates it, and its count of
                                partitions or SRAMs
``handoff-timing-check``        setup and hold slack of every port, model      pass: every port within
                                against flat timing, and the minimum period,   5 ps at every corner, equal
                                at SS, TT and FF, within 5 ps                  periods
==============================  =============================================  =========================

The hand-off views of signoff-5, on top-189 (commit 99dea9c), pass the same
checks: every port of the model within 5 ps of flat timing at every corner,
and periods within 1.2 ps.

The 5 ps tolerance allows for the model's one table a port, which cannot
follow the wire behind a pin as flat timing does. ``make handoff-faults``
spoils one view for each check (a moved pin, a closed keep-out, a cut
abstract, a port one bit short, a setup table 20 ps late, an empty table
cell), and each check fails on it.

Not checked: the via pads that the LEF adds on M8 and M9 against the layout,
the views in any other tool than OpenROAD and KLayout, and the ``shift``
SDC against timing.

Software rules
--------------

Configuration packets travel on lane 0 only (Capstan-ENCAP interface,
Configuration packets). Every request gets one reply, replies leave in the
order of their requests, and the block spaces its own writes at least 8
cycles apart, so software need not pace them. Software must keep these rules:

* Write every table entry and template that traffic uses after power-up,
  since their contents are undefined until then.
* Make before break. A new template is written into an unused index, and the
  table entry is then pointed at it.
* A released template may be rewritten only once counter 9 of every lane
  reads 1 after the table write that released it. Packets held by
  ``egr_ready`` may still read it until then.
* A write takes effect before its reply is sent. Packets accepted on any lane
  after the reply see the new word, and those accepted before may see the old
  or the new one (Capstan-ENCAP interface, Writes).

Capstan-ENCAP interface
=======================

Capstan-ENCAP takes four packet streams from the packet buffer, rewrites the
tunnel header of each packet and hands the streams to the MAC. Each lane pops
the packet's outer header, looks its tunnel index up in the tunnel table,
inserts a new header built from a template, and shifts the packet in behind
it. Configuration packets on lane 0 write the table and the templates and read
the counters. This note gives what is seen at the ports of every level, fully
enough to verify the design from them. The numbers that the plan derives
(floorplan, clock, power) are in the Capstan-ENCAP implementation plan.

Conventions
-----------

* One clock, ``clk``, at 1.351 GHz (740 ps). Every port is sampled and driven
  on its rising edge. "Cycle t" is the clock period that starts at edge t.
* ``LANES`` is 4. Top vectors are flat, lane 0 in the low bits
  (``ing_data[512*i+511:512*i]`` belongs to lane ``i``).
* Byte ``k`` of a beat is ``data[8k+7:8k]`` and is marked by ``keep[k]``.
  Byte 0 is the first byte on the wire. Header fields are in network byte
  order, so a 16-bit field at offset ``p`` has its upper byte at ``p``.
* A transfer takes place at an edge where both ``valid`` and ``ready`` are
  high.
* Packets carry no FCS, which the MAC appends, so a frame on the wire is its
  packet plus 4 bytes.

Stream rules
------------

Every stream follows these rules at every level.

* ``valid`` never waits for ``ready``. Once high it stays high, with data,
  keep, last and meta unchanged, until the transfer.
* Every beat but the last of a packet has all 64 keep bits set. The last beat
  has ``last`` high and its keep bits set from bit 0 upwards, at least one.
* ``ing_meta`` is read with the first beat of a packet only.
* The byte count that keep marks over a packet must equal the length in its
  metadata. A packet that breaks this rule is forwarded with its bytes as keep
  marks them and its header fields computed from the metadata. Such packets
  are outside what the testbench checks, and may also drop or merge with the
  next one.
* Each hop between registers is one valid/ready loop. The receiver holds up
  to two beats, and its ready is a register output. The sender uses that
  ready in the same cycle.

Ports of ``capstan_encap``
--------------------------

================  =====  ===========  =====  =========================================
port              dir    width        edge   use
================  =====  ===========  =====  =========================================
``clk``           in     1            west   the clock
``rst_n``         in     1            west   synchronous reset, active low
``scan_en``       in     1            west   scan shift enable, 0 in function
``scan_in``       in     SCAN_CHAINS  west   chain inputs
``scan_out``      out    SCAN_CHAINS  west   chain outputs
``ing_valid``     in     LANES        north  ingress beat valid
``ing_ready``     out    LANES        north  ingress beat accepted
``ing_data``      in     512 x LANES  north  ingress bytes
``ing_keep``      in     64 x LANES   north  ingress byte enables
``ing_last``      in     LANES        north  last beat of a packet
``ing_meta``      in     64 x LANES   north  packet metadata, first beat
``egr_valid``     out    LANES        south  egress beat valid
``egr_ready``     in     LANES        south  egress beat accepted
``egr_data``      out    512 x LANES  south  egress bytes
``egr_keep``      out    64 x LANES   south  egress byte enables
``egr_last``      out    LANES        south  last beat of a packet
================  =====  ===========  =====  =========================================

``SCAN_CHAINS`` is the sum of the chains of the top, the table and the four
lanes (``encap_pkg``), 438 in all. Scan outputs are low in the RTL and carry
the chains after scan insertion.

No port input but ``scan_en`` reaches a clock gate, and every output is
driven from registers through at most a gate or a two-way select. The
registers at each pin of a lane:

=======================  =================================================
pins                     registers of the top
=======================  =================================================
``ing_data``,            the ingress skid's output and spare registers (on
``ing_meta``             lane 0, bytes 12 and 13 also through the
                         configuration compare)
``ing_keep``,            the ingress skid, and the ingress counter's pin
``ing_last``             registers, which take the pins as they are
``ing_valid``            the skid's valid flags and the counter's transfer
                         register
``ing_ready``            the skid's spare flag, gated by the registered
                         port enable of reset and, on lane 0, the decoder's
                         registered hold and the pin's start-of-packet
                         register
``egr_ready``            the egress skid's valid flags and read selects, and
                         the egress counter's transfer register
``egr_valid``            the egress skid's valid flag
``egr_data``,            two entry registers written in turn, read through
``egr_keep``,            a mux on the registered read select (eight copies,
``egr_last``             one for each 73-bit slice). ``egr_keep`` and
                         ``egr_last`` also feed the egress counter's pin
                         registers.
=======================  =================================================

Metadata
--------

=========  =====  =============================================
bits       name   meaning
=========  =====  =============================================
9:0        index  tunnel table entry
23:10      len    packet length in bytes, 1 to 16383
30:24      pop    outer-header length in bytes to strip
63:31             reserved, ignored
=========  =====  =============================================

Packet processing
-----------------

A data packet P with metadata (index, len, pop) is processed as follows, with
A the action that the table holds for ``index`` when P's lookup reads it.

1. The lane strips the first ``pop`` bytes of P. The rest is the body.
2. The header is the first ``A.push`` bytes of template ``A.template``.
3. The header fields are patched as given below.
4. The egress packet is the header followed by the body. Its length is
   ``new_len = len - pop + push``, and it leaves in
   ``ceil(new_len / 64)`` beats.

The packet is dropped, with no egress beat, if any of these holds. Each
dropped packet pulses ``evt_drop`` of its lane once and counts once in the
lane's drop counter.

* ``pop > 96``
* ``pop > len``
* ``pop = len`` and ``push = 0``
* ``A.push > 96``
* the table reports the action uncorrectable

Within a lane, packets leave in the order that they entered, less the dropped
ones.

Action
------

The table holds 1,024 actions of 120 bits, each stored with 8 check bits.

=========  ==========  ==================================================
bits       name        meaning
=========  ==========  ==================================================
7:0        template    template index
14:8       push        header length in bytes, 0 to 96
17:15      kind        tunnel kind (below)
24:18      l3          offset of the outer IPv4 or IPv6 header
31:25      l4          offset of the tunnel header ``T``
55:32      vni         VXLAN network identifier
95:56      key         GRE key in bits 31:0, or labels (label 0 in 39:20,
                       label 1 in 19:0)
119:96     flags       bit 0: outer L3 is IPv6; bit 1: outer L3 present;
                       bit 2: write label 1; others reserved, ignored
=========  ==========  ==================================================

Header patching
---------------

The template supplies all 96 bytes of a header row. The lane writes the
fields below into the row in this order: the L3 length, the tunnel fields,
and last the IPv4 checksum, so that a later field wins where two overlap. Only
the first ``push`` bytes of the row leave, so a field at an offset of ``push``
or more is not seen, and one at 96 or more is not written. Lengths are 16-bit
values taken modulo 2\ :sup:`16`.

L3, when flags bit 1 is set:

=============  =================  =======================================
flags bit 0    offset             field
=============  =================  =======================================
0 (IPv4)       l3 + 2             total length, ``new_len - l3``
0 (IPv4)       l3 + 10            header checksum (below)
1 (IPv6)       l3 + 4             payload length, ``new_len - l3 - 40``
=============  =================  =======================================

Tunnel header, at ``T = A.l4``:

====  ==================  ==================================================
kind  tunnel              fields written
====  ==================  ==================================================
0     none                nothing
1     VXLAN over UDP      UDP source port at T, UDP length ``new_len - T`` at
                          T + 4, VNI (24 bits) at T + 12
2     GRE with key        key bits 31:0 at T + 4
3     MPLS over UDP       UDP source port at T, UDP length ``new_len - T`` at
                          T + 4, label 0 at T + 8, label 1 at T + 12
4     MPLS over GRE       label 0 at T + 4, label 1 at T + 8
5     MPLS over Ethernet  label 0 at T, label 1 at T + 4
6, 7  reserved            nothing
====  ==================  ==================================================

A label is written into the upper 20 bits of its 4-byte stack entry. The
traffic class, bottom-of-stack bit and TTL stay as the template has them.
Label 1 is written only when flags bit 2 is set. The UDP checksum stays as the
template has it (zero for IPv4, and zero for IPv6 tunnels as RFC 6935
allows).

The IPv4 header checksum is the one's complement of the one's complement sum
of the ten 16-bit words at offsets ``l3`` to ``l3 + 19`` of the patched row,
with the checksum word itself taken as zero and bytes at offsets of 96 or more
as zero. The outer IPv4 header must have no options and lie within ``push``.

The UDP source port is ``0xC000 | h[13:0]``, where ``h`` is the flow hash
over the first 64 body bytes ``b[0]`` to ``b[63]``. Bytes past the end of the
body count as zero. With ``w[i] = {b[2i], b[2i+1]}``,
``h = XOR over i = 0..31 of rotl16(w[i], i mod 16)``.

Configuration packets
---------------------

A packet on lane 0 whose first beat has keep bits 12 and 13 set and bytes 12
and 13 equal to 0x88 and 0xB5 is a configuration packet. It never reaches the
lane and gets exactly one reply. Its metadata is ignored, and only its first
beat is read.

Request and reply share one layout, 64 bytes in the reply:

=========  =========================================================
bytes      field
=========  =========================================================
0 to 5     destination MAC (reply: the request's source MAC)
6 to 11    source MAC (reply: the request's destination MAC)
12, 13     EtherType 0x88B5
14         opcode (reply: opcode with bit 7 set)
15         tag, returned unchanged
16, 17     address
18 to 33   data, 128 bits, bit 127 in the upper bit of byte 18
34         status (reply only)
35 to 63   zero (reply only)
=========  =========================================================

======  ==========================  ========================  =====================
opcode  operation                   address                   data
======  ==========================  ========================  =====================
1       write table entry           index 0 to 1023           action in bits 119:0
2       write template word         template * 8 + word       header bytes 16w to
                                    (word 0 to 5)             16w + 15, byte 16w in
                                                              bits 127:120
3       read counter                lane * 16 + counter       reply: the value in
                                                              bits 47:0
4       write raw table word        index 0 to 1023           stored word, check
                                                              bits in 127:120
======  ==========================  ========================  =====================

A write reply returns the request's data, a read reply the counter in bits
47:0 and zero above. A reply with a non-zero status carries zero as data for
opcode 3 and the request's data otherwise. In the reply to a short request,
the fields that its keep does not mark are undefined.

======  ==================  ===================================================
status  name                cause
======  ==================  ===================================================
0       done
1       bad opcode          opcode other than 1 to 4
2       short               keep does not mark bytes 0 to 33
3       push too long       opcode 1 with push above 96
4       bad address         an address outside the table above
======  ==================  ===================================================

Where several causes hold, the status is any one of them. A request with a
non-zero status changes nothing. The reply leaves on lane 0's egress between
two data packets, never inside one, and the order of replies against lane 0's
data packets is free. Replies leave in the order of their requests.

Writes
------

The decoder carries out one request at a time and issues writes at least 8
cycles apart. A write takes effect before its reply is sent, and writes take effect in
the order of their requests.

Lane 0's ingress is held for data packets only between packets. While the
decoder carries out a request, ``ing_ready[0]`` is low in every cycle in which
the next beat at the pin would start a packet, and a data packet whose first
beat has been accepted is never held for a request. A configuration packet
behind a request that is being carried out can be held after its second beat
until the decoder takes it. If the edge that accepts the
request's last beat is p, the hold starts in cycle p + 1, or later if the
request waits in lane 0's ingress. It lasts through the cycle in which the
decoder hands the reply on, which makes 16 cycles for a table, raw or
template write that is carried out and 8 cycles for any other request, more
only while the reply waits for room behind earlier replies. A request that
finds the decoder busy therefore waits with no packet taken in behind it.

* A data packet accepted on any lane at or after the edge at which lane 0's
  egress transfers the reply to a write sees the new word. One accepted
  before that edge may see the old or the new word.
* A table write is broadcast to all four read replicas in one cycle, so no
  lookup ever sees a mix of two entries.
* A template is six words, written one at a time. A packet that reads a
  template while it is being rewritten can see old and new words. Software
  must therefore write a new template into an unused index and then point the
  table entry at it (make before break).
* A template that no entry points to any more may still be read by packets
  that looked it up earlier and are held by ``egr_ready``. It may be rewritten
  only once counter 9 of every lane reads 1 after the table write that
  released it.

Counters
--------

Counters are 48 bits, start at zero after reset and wrap. Reading changes
nothing.

=======  ======================================  ========
counter  counts                                  lanes
=======  ======================================  ========
0        packets accepted at ingress             every
1        bytes accepted at ingress (keep)        every
2        packets sent at egress                  every
3        bytes sent at egress (keep)             every
4        dropped packets                         every
5        lookups with a corrected action         every
6        lookups with an uncorrectable action    every
7        configuration packets                   0 only
8        replies with a non-zero status          0 only
9        bit 0: every lookup that the lane       every
         issued before the last table write
         has read its template or dropped
=======  ======================================  ========

Configuration packets count in lane 0's counters 0 and 1, and replies in its
counters 2 and 3. Any other counter address gets status 4. Counter 9 is a
status, not a count, and is 1 after reset. A read of counter 7 counts its own
request. Every data packet is looked up, a dropped one too, and counts in
counter 5 or 6 when its lookup's status is 1 or 2.

Counters 0 to 3 count transfers at the top's pins, and counters 0 and 2 count
a packet at its last beat. Each pin goes into a register as it is, the keep
bits are gated by the registered transfer a stage later, and the byte sum
takes three stages in all. The counter bank registers the sum once more, so a
transfer is counted at the fourth edge after the edge that makes it. All four
counters of every lane have this latency. A read includes every transfer up to
the edge that accepts the request's first beat, so a one-beat request counts
itself in lane 0's counters 0 and 1, and it may include later ones. Its own
reply is not counted in the value it returns.

Counters 4 to 8 count inside the block. A read includes every lookup and drop
of a packet that left, or of a dropped packet followed by one of its lane that
left, at least 64 cycles before the edge that accepts the read's first beat,
and every request and error whose reply left by then. It includes nothing
accepted after the read's reply, and after 64 idle cycles these counters are
exact.

Table words and SEC-DED
-----------------------

A stored word has the action in bits 119:0, check bits ``c0`` to ``c6`` in
bits 120 to 126 and ``c7`` in bit 127. The code is Hamming (127,120) extended
by overall parity. Code positions 1 to 127 that are not powers of two hold
action bits 0 to 119 in increasing order, and position ``2^k`` holds ``ck``.
``ck`` is the XOR of the action bits whose position has bit ``k`` set, and
``c7`` the XOR of all 127 other bits.

On a lookup the syndrome ``s`` is the XOR of the positions of all set bits
among the 127, and ``p`` the XOR of all 128 bits.

=====================  =============  =====================================
syndrome               status         action returned
=====================  =============  =====================================
s = 0, p = 0           0, clean       as stored
p = 1                  1, corrected   with the bit at position s inverted
                                      (none when s = 0)
s != 0, p = 0          2, uncorrect.  as stored; the packet is dropped
=====================  =============  =====================================

A raw write stores its 128 bits unchanged, so software and the testbench can
plant single and double errors.

Reset
-----

A reset resets the whole clock domain, the packet buffer's and the MAC's
stream logic included. ``rst_n`` must stay low for at least 32 cycles. Let
``A`` be the first edge that samples ``rst_n`` low and ``B`` the first edge
after it that samples it high.

* ``ing_ready`` is low on every lane from cycle A + 1 and ``egr_valid`` from
  cycle A + 2, both until cycle B + 3 inclusive. No beat is accepted in a
  cycle in which the logic behind the pin is in reset, and the same holds
  at the partitions' ports.
* In cycle B + 4 ``ing_ready`` is high on every lane, and a beat offered then
  is accepted.
* Beats in flight at the reset are discarded at both edges. The packet
  buffer starts again at a packet boundary, and the MAC discards a frame that
  it has not seen end.
* Counters clear, table and templates keep their contents, and a
  configuration packet in flight gets no reply. Contents are undefined after
  power-up.
* A write cut by a reset lands whole or not at all, alike in every lane and
  replica, and changes nothing else.

Throughput and latency
----------------------

A lane moves one beat per cycle in each direction with no idle cycle between
packets while its input keeps up, which is 691 Gb/s at the required 1.35 GHz.
A 144-byte frame (a 140-byte packet) with a 74-byte push leaves in 4 beats,
so a lane carries 337.5 Mpps at 1.35 GHz (337.8 at 740 ps) against the
304.9 Mpps of 400GbE line rate at that size.

Latency is counted from the edge that accepts a packet's first beat at
``ing_*`` to the edge that transfers it at ``egr_*``. For a packet that finds
its lane empty, with ``egr_ready`` high, it is at most 22 cycles: 19 from the
lane's ingress register to its egress register, one in each of the top's
retiming registers, and one to leave. A packet behind others waits for them
in addition.

Partition ports
---------------

Every partition port is registered inside the partition. The lane's
``egr_data``, ``egr_keep`` and ``egr_last`` leave through a two-way select of
its two egress entries on a registered read pointer, and the entries are
written only while empty, so ``egr_ready`` moves only the pointer and the
count.

``encap_lane``

=====================  ===  =====  ========================================
port                   dir  width  use
=====================  ===  =====  ========================================
``clk``, ``rst_n``,    in   1      as at the top; ``rst_n`` is the top's
``scan_en``                        second reset register
``scan_in``            in   LC     chain inputs (``LANE_SCAN_CHAINS``)
``scan_out``           out  LC     chain outputs
``ing_*``              --   --     the stream of one lane, as at the top
``egr_*``              --   --     the stream of one lane, as at the top
``tbl_req_valid``      out  1      lookup request
``tbl_req_index``      out  10     tunnel index
``tbl_rsp_valid``      in   1      response, exactly 5 cycles after the
                                   request at the lane's registers
``tbl_rsp_action``     in   120    corrected action
``tbl_rsp_status``     in   2      0 clean, 1 corrected, 2 uncorrectable
``cfg_wr_valid``       in   1      template word write
``cfg_wr_addr``        in   11     template * 8 + word
``cfg_wr_data``        in   128    template word
``cfg_hold``           in   1      leave a lookup slot empty
``tbl_drained``        out  1      counter 9 bit 0
``evt_drop``           out  1      one-cycle pulse for each dropped packet
=====================  ===  =====  ========================================

``tunnel_table``

=====================  ===  ===========  ===================================
port                   dir  width        use
=====================  ===  ===========  ===================================
``clk``, ``rst_n``,    in   1            as for the lane
``scan_en``
``scan_in``            in   TC           chain inputs (``TABLE_SCAN_CHAINS``)
``scan_out``           out  TC           chain outputs
``req_valid``          in   LANES        lookup, one per lane
``req_index``          in   10 x LANES   tunnel index
``rsp_valid``          out  LANES        4 cycles after the request
``rsp_action``         out  120 x LANES  corrected action
``rsp_status``         out  2 x LANES    as ``tbl_rsp_status``
``cfg_wr_valid``       in   1            table write
``cfg_wr_raw``         in   1            store ``cfg_wr_word`` unchanged
``cfg_wr_index``       in   10           entry
``cfg_wr_word``        in   128          action in 119:0, check bits in
                                         127:120 for a raw write
=====================  ===  ===========  ===================================

Table write slot
----------------

The table's SRAMs are single-port, so a write takes the lookup slot of every
replica. The top raises ``cfg_hold`` to every lane in cycle t. Each lane then
keeps ``tbl_req_valid`` low in cycle t + 2, and the top raises the table's
``cfg_wr_valid`` in cycle t + 1. The table registers ``cfg_wr_valid`` once
more than a lookup and takes ``cfg_wr_raw``, ``cfg_wr_index`` and
``cfg_wr_word`` in the cycle after ``cfg_wr_valid``, so the top holds them
from cycle t until the next write. The table writes the word into all
16 SRAMs exactly in the cycle in which that empty slot reaches them. A lookup
issued before the slot reads the old word, one issued after it the new word.
A lookup and a write never meet in one SRAM cycle: the table's RTL asserts
that no ``req_valid`` is high with ``cfg_wr_valid``, and the lane's RTL that
every response arrives exactly 5 cycles after its request.

Template write
--------------

A template write on the lane's ``cfg_wr_*`` bus writes one of the six SRAMs
two cycles after ``cfg_wr_valid``. The lane takes ``cfg_wr_addr`` and
``cfg_wr_data`` in the cycle after ``cfg_wr_valid``. The top changes them only
at the edge that raises ``cfg_wr_valid`` and holds them until the next write,
from a register of each lane's own beside that lane. The write has priority
over a template read, which waits one cycle. Since the decoder spaces writes
8 cycles apart, a packet meets at most one such wait and one empty lookup
slot on its way through a lane.

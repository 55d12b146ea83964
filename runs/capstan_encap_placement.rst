Top synthesis and placement
===========================

Runs top-1 to top-11 take the top RTL (``capstan_encap`` and ``top_*``) through
synthesis, floorplan and placement (``make top``), with the lanes and the
table as hard macros. Their LEF and Liberty views are abstracts written from
the partitions' placed layouts (``make top-views``), one session per corner,
so every figure here rests on partition views with ideal clocks and placement
parasitics and is an estimate. Slacks are at SS with ideal clocks, 22 ps setup
and 8 ps hold uncertainty and 5% derates on cells and nets. The top RTL
changed between some runs, as its register stages were added.

The last placement (top-11) misses the clock by 178 ps, against a target of
-37 ps, on 116 endpoints, all in the counters and the byte counts. The
floorplan itself is in ``capstan_encap_floorplan.rst``.

Runs
----

=========  ==========  ========  ==========  =======  ========  ====================================
run        stage       WNS ps    TNS ps      hold ps  overflow  change
=========  ==========  ========  ==========  =======  ========  ====================================
top-1      synthesis   -6        --          --       --        first synthesis of the top RTL
top-2      placement   -452.2    -2,328,438  +6.2     --        first placement
top-3      placement   -485.8    -122,910    +6.3     2,309     ``scan_en`` on six cycles in the
                                                                flow's own mode
top-4      placement   -249.1    -44,385     +6.3     339       soft blockages over the channels,
                                                                views of lane-4 and table-4
top-5      placement   -460.3    -55,706     +6.1     25,676    views of lane-5 and table-5
top-6      placement   --        --          --       --        fences for skids, decoder, counters
                                                                and reply merge; stopped
top-7      placement   --        --          --       --        a fence for counters and reply merge
                                                                alone; stopped
top-8      placement   -186.4    -7,506      +4.1     532       top RTL with more register stages,
                                                                no fences
top-9      placement   -399.1    -54,641     +5.4     --        views with the partitions' stitched
                                                                chains
top-10     placement   -229.2    -18,888     +5.5     --        scan ports untimed in function
top-11     synthesis   +1        --          --       --        top RTL with a ``port_open`` and a
                                                                reset copy per region
top-11     placement   -177.8    -7,084      +4.0     1,859
=========  ==========  ========  ==========  =======  ========  ====================================

Overflow is from a trial global route of the placed top (M2 to M7, the
platform's 0.25 adjustment), in gcell edges short of tracks. It counts the
clock net and the gated clocks, which have no tree yet and which the router
tries to run straight across the lanes: 330 edges in top-4 and top-8, about
840 in top-11.

Synthesis of the top-11 RTL gives 38,936 cells of the top's own (13,472
flip-flops, 5,902 um2), and placement 53,046 cells and 8,069 um2 with the scan
flops and repair buffers. Stage times on four threads: views about 6 s a
corner and partition, synthesis 4 to 6 s, floorplan 17 to 30 s, placement 65
to 93 s, and ``make top`` from an empty build folder about 2 minutes.

top-2: scan enable
------------------

The first placement failed at 11,454 endpoints, the worst of them ``SE`` pins
of scan flops, which the flow's own mode times from ``scan_en`` at 740 ps
across the whole die::

    g_egress[3].u_skid.spare_data[463]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  649.42 1074.26 -424.83 (VIOLATED)

Sign-off holds ``scan_en`` constant in both modes, and the signal itself moves
only between shift and capture under the 5 ns shift clock. The SDC now gives
``scan_en`` six functional cycles (``set_multicycle_path -setup 6``, hold on
the same edge) in the flow's mode alone, so that the flow buffers it for slew
without chasing the 740 ps clock. TNS fell from -2,328 ns to -123 ns and the
failing endpoints to 1,016 (top-3). A repeat of top-3 with only the grid's cut
pitch changed gave -469.8 ps and -70,186 ps, which is the spread between two
placements of this design.

top-3: channels
---------------

The placer filled the channel between lanes 0 and 1 with the counters, the
decoder and the reply merge, and 690 of the 2,309 overflowing edges lay at
that channel's mouth above the south strip, where lane 0's lookup bus drops
in. Soft blockages over all channels (top-4) moved the logic into the strips
and the west column: overflow fell to 339 edges, 330 of them on the clock
net, and WNS rose to -249 ps.

top-5 to top-7: the north strip and fences
------------------------------------------

With the next partition views (top-5) the same flow overflowed on 25,676
edges, nearly all in the north strip above lanes 2 and 3. The nets there are
repeater chains of the write broadcast buses, from the decoder near lane 0 to
lane 3's upper east edge and down the table's channel::

    net12047: from u_cfg_decoder.request_data\[62\]$_DFF_P_/QN to u_lane3/cfg_wr_data[62] u_table/cfg_wr_word[62]

Fences (odb regions with groups) that held the skids, the decoder and the
counters to their strips (top-6) kept global placement from converging: after
14 minutes its overflow stood at 0.53 and its estimate of the worst slack at
-10.5 ns, against about a minute without them. A single fence for the
counters and the reply merge (top-7) behaved the same, and both runs were
stopped. The flow has no fences.

top-9 and top-10: scan ports
----------------------------

Once the partitions' chains were stitched, their views gave their scan pins
timing arcs, and the flow timed the top's scan ports at 740 ps. The table's
chains start and end on its south edge, 430 um from the west edge::

    Startpoint: u_table (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[64] (output port clocked by clk)

The tester drives the scan inputs and reads the scan outputs only while the
chains shift, so the SDC leaves them untimed in function (false paths from
``scan_in`` and to ``scan_out``) and times them in shift against half of
5 ns. The flow's own mode drops their setup checks and keeps hold, for the
repair of the shift paths. Excepting the outputs alone gave -396.4 ps from
the scan inputs; both together gave top-10. Sign-off's early run reads the
four exceptions with their reasons and passes them (756 excepted endpoints).

top-11: what is left
--------------------

The top RTL of top-11 has 1,075 more registers than top-1's: a ``cfg_hold``
stage per lane, a register on the reply data, a ``port_open`` register per
lane and a reset copy for each region among them. The write buses,
``ing_ready`` and the lookup buses now meet. By group:

==========================================  =====  ========  ==================================
endpoints                                   count  WNS ps    path
==========================================  =====  ========  ==================================
``u_counters.count``                        76     -102.4    egress and ingress byte counts
                                                             into the 48-bit adds
``g_egress[].u_egress_count``               28     -171.8    the egress byte count's adder tree
                                                             along the lane's width
``u_counters.*_event``                      3      -177.8    south reset copy to the event
                                                             registers
``u_counters.drained_state``                2      -33.0
``g_ingress[].u_ingress_count``             4      -24.0     the ingress byte count
``u_reply_merge.u_queue``, ``reply_valid``  3      -60.1     decoder to the reply queue
==========================================  =====  ========  ==================================

The worst paths::

    Startpoint: u_reset.south_reset_n[1]$_DFF_P_
    Endpoint: u_counters.drop_event[1]$_DFF_P_
                       -177.81   slack (VIOLATED)

    Startpoint: g_egress[0].u_egress_count.partial[1][2]$_DFF_P_
    Endpoint: g_egress[0].u_egress_count.bytes[3]$_DFF_P_
                       -171.79   slack (VIOLATED)

    Startpoint: g_egress[0].u_egress_count.bytes[4]$_DFF_P_
    Endpoint: u_counters.count[0][3][35]$_DFF_P_
                       -102.37   slack (VIOLATED)

The counter bank is shared by all lanes and lands in the north strip and in
the region beside the keep-out, while the egress events come from the south
strip. What the RTL can still do:

* Byte counts: one more register level in the popcount, or a partial sum per
  half of the keep bits, registered where those bits leave the skid.
* Counters: a register stage at the bank for every event that crosses the
  die, or a bank per lane next to its skids.
* The south reset copy reaches the counter events in the north: a copy of
  its own for the counter bank.

Placement prices wires at the platform's mean of M2 to M7. With the values of
M4 and M5, where the long top nets will be routed, lane 0's lookup response
met by 33 ps in top-5, against -17 ps with those of M2 and M3, while the
counter paths still missed by 351 ps. Global routing will settle the long buses.

Hold at placement is +4.0 ps with ideal clocks.

Unchecked
---------

* No clock tree: every slack has ideal clocks, and the H-tree's split of the
  insertion (320 ps to the taps, 300 ps below them) is untried.
* The partitions' views come from placed layouts with ideal clocks. Their
  views of the routed layouts (``TOP_VIEW_SOURCE=final``) will move every
  port path, and have not been tried at the top.
* The top's scan chains are not stitched. The lane's and the table's are.
* ``make top-early`` (``signoff run signoff/capstan_encap.toml --early
  build/capstan_encap/place.def``) gives SIGNOFF PARTIAL on top-11: lock,
  placement taps, sdc, constrained and exceptions pass. The flow's own
  exceptions are not read there, since sign-off names its modes.

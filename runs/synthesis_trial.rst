First synthesis of the table and the lane
=========================================

Runs table-1 and lane-1 are the first synthesis of the real RTL of
``tunnel_table`` and ``encap_lane`` (``make table-synth``, ``make
lane-synth``), with the SS libraries of RVT, LVT and SLVT, every register kept,
DFFHQx4 barred and the constraints of ``constraints/NAME.sdc`` in the flow's
own mode (740 ps, ``scan_en`` free). Both reach the clock by the synthesis
estimate. Each takes a few seconds on four threads.

==================================  ============  ============
figure                              tunnel_table  encap_lane
==================================  ============  ============
cells                               5,644         52,429
flip-flops                          1,205         19,095
clock gates (all from the RTL)      9             47
SRAMs                               16            6
cell area (um2)                     851           8,838
slack by the estimate (ps)          +2            +2
RVT / LVT / SLVT share of cells     68 / 16 / 16  93 / 4 / 3
==================================  ============  ============

The cell areas are the Liberty areas less the SRAMs' (1,375.9 um2 each). The
lane has 19,095 flip-flops where the plan counted about 15,700, and its cell
area is 8,838 um2 against 9,420, so the lane is smaller in logic and larger in
registers than planned. The table has far fewer cells than planned (5,644
against 22,000), because its logic is four SEC-DED decoders and one encoder.

Latest paths
------------

* Table: ``write_data`` register through the SEC-DED encoder and the raw-write
  select to ``wd_in`` of all 16 SRAMs. The 16 loads are left to layout.
* Lane: ``u_patcher.out_l3`` through the checksum window select to
  ``u_checksum.window``, and ``u_merge.flush_pending`` to
  ``u_lookup.tbl_drained``.

Scan chains
-----------

Chains hold at most 300 flops and their count is fixed at about 1.45 times the
first flop count:

==============  =========  ====================  =====================
level           flops      1.45 x flops / 300    first ``encap_pkg``
==============  =========  ====================  =====================
tunnel_table    1,205      5.8, so 6             8
encap_lane      19,095     92.3, so 93           76
==============  =========  ====================  =====================

With 76 chains the lane could carry at most 22,800 flops, which left 19% of
growth, not 45%. The package now has 93 lane chains and 6 table chains, and
runs table-5 and lane-5 are built with them.

Open points
-----------

* In the first lane RTL, ``rtl/lane_fifo.sv`` line 30 read ``entry[read_pointer]``
  of a 10-entry array with a 4-bit pointer, and synthesis warned (SV-276) that
  the netlist may give any value past the end. The lane RTL of run lane-4
  synthesizes without that warning.
* The SLVT share after placement is given in the placement records: the flow
  adds no SLVT cell.

Design review
=============

Each row is a fault found in the plan, with its failing case, its severity,
the fix now in the plan and in Capstan-ENCAP interface (or the reason for
none) and the test or run that covers it. Rows R1 to R14 and the two not
adopted (N1, N2) come from the review of the plan before design work. Rows S1
to S4 come from a second review of write ordering, port timing and the power
grid. Row T1 comes from flat timing of the routed design, and row B1 from
the testbench's rate run.

====  ======================================  ===========  ======================================  ==============================
row   failing case                            severity     fix, or reason for none                 covered by
====  ======================================  ===========  ======================================  ==============================
R1    The lane's egress was a plain register  high         Every valid/ready hop is one register   Random ``egr_ready`` and
      that registered ``egr_ready`` again,                 loop: a 2-entry skid with a registered  ``ing_valid`` runs on every
      behind a top skid that also registers                ready, whose sender uses that ready     lane, beat by beat against the
      its ready. When the MAC lowers ready,                directly. The lane's egress port is     model, and the workload
      one beat more is retired than the skid               such a skid.                            figure.
      can hold, so one beat is lost and
      another sent twice.
R2    A 96-byte pop whose second and third    high         The hash goes into a per-packet FIFO    Pops of 64 to 96 bytes with
      beats arrive four or more cycles late                and the template read waits for it.     ingress gaps of 0 to 8 cycles,
      reaches the patcher before its flow                  The merge never stalls on it.           and random gaps in the
      hash exists and leaves with the                                                              regression.
      previous packet's UDP source port.
R3    A stall in the cycle after a template   high         The row is always captured in the       Runs with ``egr_ready``
      read loses the row, because the SRAM                 cycle after the read, and the header    toggling while templates are
      output is unknown after a cycle with                 path stalls behind that register.       rewritten, and the four-state
      ``ce_in`` low. A priority write in                                                           run.
      that cycle returns another template's
      word.
R4    Reset reaches the top's port registers  high         A reset is one of the whole clock       Reset in mid-traffic on every
      and the lanes in different cycles.                   domain, neighbours included, and        lane at 32 cycles from a
      Acknowledged beats are discarded and                 frames in flight are discarded at both  random start state, with a
      the MAC sees a frame with no ``last``                edges. ``ing_ready`` and ``egr_valid``  transfer in the first cycle
      joined to the next one.                              stay low while any register behind      after it.
                                                           them is in reset.
R5    Six template words written back to      high         The decoder spaces writes at least 8    Back-to-back configuration
      back delay a colliding read by six                   cycles apart. The budget keeps 2        packets under full traffic,
      cycles (20 against 19), and a burst of               cycles for one empty slot and one       with every packet's latency
      table writes empties every lookup slot               write, which leaves 3 stages for        checked.
      while it lasts.                                      timing.
R6    A 12 um north strip above lane 0 is     high         Each strip is sized from its contents,  The first placement of the top
      66% full of cells before tree and                    about 20 um north and 25 um south, and  (strip utilization and
      repair, and the buses and clock trunk                the lanes are made shorter.             congestion), recorded with the
      take 63% of its tracks.                                                                      runs.
R7    The route from the pin to a lane tap    high         The split is 320 ps to the taps and     The trial tree run (tap
      (about 770 um, 320 ps) and a lane tree               300 ps to the registers, with a wide    arrivals, insertion per level)
      of 300 to 350 ps give 620 to 700 ps                  M6 and M7 trunk and repeaters at most   and the flat-timing insertion
      against 650 ps.                                      about 150 um apart.                     report.
R8    With a registered credit return the     medium       ``TABLE_RTT`` + 3 credits, from         Back-to-back one-beat packets,
      credit loop is 8 cycles, and 7 credits               package constants.                      checked for one egress beat
      give 7/8 of a lookup per cycle.                                                              per cycle, also refilling
                                                                                                   after egress stalls.
R9    A fixed body FIFO of about 12 entries   medium       Depth, credits and latency assertions   The same one-beat run.
      is short of the L - 5 needed (14 at                  are derived from package constants.
      L = 19).
R10   The table round trip and the            medium       Both are assertions in the RTL of       Every bench run, and a
      no-collision rule live on internal                   ``encap_lane`` and ``tunnel_table``.    deliberate fault that makes
      nets, which the bench may not reach.                 The bench checks latency at the pins.   each assertion fire once.
R11   With partitions filling the width,      medium       A 12 um west column owned by the top    The floorplan check (pin
      only the strips (about 37 um of edge)                carries clock, reset, scan enable and   sides, column width) and the
      can take the clock, reset and several                scan wires.                             first top placement.
      hundred scan pins.
R12   A push of 110 bytes reads past the      medium       Drop on a pop above 96 or above the     Directed cases for each, with
      template, a pop of 110 exceeds the                   length, an empty result and a push      the drops read back through
      aligner, a packet popped to nothing                  above 96. The decoder rejects a push    the counters.
      gives an empty frame, and a runt on                  above 96. A packet is diverted only
      lane 0 is diverted on stale EtherType                when keep marks bytes 12 and 13.
      bytes.
R13   A lane's 15,700 flops give 53 chains,   medium       Each level's chain count is set for     The floorplan and scan check
      but the allowed extra stages and FIFO                about 1.45 times its first flop count.  (chains of at most 300 flops)
      beats reach about 22,400 flops, over                                                         on every placed run.
      300 a chain once the west pins are
      frozen.
R14   The plan gave 370 and 300 ps in both    medium       Every port takes 50% of the period in   The early sign-off run of each
      modes, but ``shift`` binds 50% of                    ``shift``.                              level in CI.
      5 ns, so a shift SDC written from it
      would fail.
N1    Set the cell limits to the estimates    not adopted  Synthesis settings alone move a count   Each level's cell count,
      (60,000, 22,000 and 26,000).                         by about half, so the limit stays at    reported at the first
                                                           twice the estimate. The fit on the      synthesis.
                                                           sign-off machine is held by counting
                                                           cells at the first synthesis and
                                                           setting the lane count.
N2    Add skew, insertion and utilization     not adopted  The sign-off figures count a level's    Our flat timing and floorplan
      goals to the locked limits.                          own registers and bounding box only,    scripts.
                                                           so our own scripts measure these
                                                           targets at every level.
S1    A packet held by ``egr_ready`` after    high         Counter 9 of each lane shows that       A run that holds a lane and
      its lookup can read a template that                  every lookup issued before the last     checks counter 9 before and
      software has already released and                    table write has read its template. A    after the held packet leaves.
      reused. Make before break does not say               released template is rewritten only
      when a released template may be                      once every lane shows it.
      rewritten.
S2    Port delays need a stated clock         high         Port budgets count from the mean clock  The early and whole sign-off
      reference, since insertion is about                  arrival at the port registers at each   constraint and timing checks,
      620 ps. A source latency in the SDC                  corner, and the integration notes make  and the integration notes.
      would pass sign-off while nothing                    the neighbours' clock arrival a
      requires the neighbours' clocks to be                requirement.
      that late.
S3    The top's IR-drop check has no load     medium       The top's analysis is loaded with each  The top's IR run, listed in
      for the partitions, so it could pass                 partition's power (workload activity    the plan's verification. Not
      on a tenth of the current.                           plus 6 mW per SRAM) at its supply       built yet.
                                                           pins, and fails without a figure for
                                                           any partition.
S4    Nothing at the ports said when a table  medium       The reply is sent only after the write  A run that sends packets after
      write takes effect.                                  has taken effect. Packets accepted      the reply on lane 0 and on
                                                           after the reply see the new word, and   another lane.
                                                           those accepted before may see either.
T1    ``egr_ready`` and ``ing_valid`` fed     high         The skids' data registers load on       The bench (15 of 15 runs, beat
      the enables of the skids' clock gates.               registered state alone. The top's       by beat against the model) and
      The gates are clocked about 260 ps                   egress skid writes two entries in turn  flat timing after the next
      ahead of the registers that the port                 and reads the older through a mux on a  layout.
      budget counts from. Flat timing of run               registered pointer. Port behaviour is
      top-31 read -59.2 ps at 5,477 ends.                  unchanged cycle for cycle.
B1    The body FIFO was sized from one-beat   high         The credit covers the next header's     The rate run: ten packets of
      packets (11 entries). Under a push of                latency after a refused beat and the    one shape back to back on each
      64 or more a 1,500-byte packet with                  ingress beats that a 96-byte pop takes  lane, packets that bring more
      pop 50 left every 25 cycles instead                  off a packet: 14 entries (Body FIFO     beats than they send after
      of 24, and after an egress stall a                   depth).                                 20-cycle stalls, and random
      packet whose pop left it short of                                                            stalls under long packets.
      egress beats cost an idle cycle.
====  ======================================  ===========  ======================================  ==============================

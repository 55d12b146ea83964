Hold padding on the top's inputs
================================

Every input of the top has a minimum delay of 0 against the register nearest
the mean clock arrival, and that register shares no clock path with the port
registers. At FF an input therefore needs 60 to 90 ps of data path into a
register at the mean, and the same padding costs a little over twice as much
at SS. In top-52 the hold cells were 12.1% of the top's cell area, and the
worst setup ends at SS were inputs into the skids and counters. We read
where the padding stood, and tried six ways of laying it differently in
runs top-70 to top-78. None of them beat top-52, and none is kept.

Padding in top-52
-----------------

The hold cells are laid in two places. The tree step pads every end to 10 ps
against estimated clocks and wires, and the routed repair pads what still
misses after the delay chains are trimmed. In top-52 the tree step's repair
stopped at its buffer limit (20% of the instances, 13,682 cells) with ends
still 70 ps short, and the routed repair added 3,840 more. Of the 17,523
hold cells 10,744 are HB1xp67, and 1,960 of the 2,035 port buffers in top-51
were sized down to HB1xp67 as well.

Most of the padding is shared. The hold repair puts its cells on the net
nearest the end whose setup slack allows it at the time, and in the tree
step that slack comes from estimated wires. An end fed by a setup-critical
input and a hold-critical one gets its cells behind the gate that joins them.
The worst ingress counter end in top-52 (flat timing, ``make flat-timing``
sessions) shows it::

    setup, SS: ing_valid[3] -> ... -> _51317_ (AND2) -> hold47699 (HB1) -> hold48518 (HB2) -> keep_taken[30]
               the two hold cells 78.1 ps, slack -35.1 ps
    hold, FF:  ing_keep[222] -> hold25569 (HB1) -> input2189 (HB1) -> _51317_ -> hold47699 -> hold48518
               slack +1.8 ps

The cells behind the AND2 serve the ``ing_keep`` path alone. The
``egr_ready`` ends miss the same way, and ``egr_ready[1]`` also carries an
HB2 between the port and its buffer (60.3 ps at SS on every load).

Taking each input end's worst setup slack at SS and worst hold slack at FF,
the sum of setup and 2.2 times hold is negative at ends of 5 of the 16 groups
in top-52 (egress ``full`` -48.0 ps, ingress ``keep_taken`` -31.2 ps, egress
``out_valid`` -25.2 ps, ingress ``out_data`` -4.0 ps, ``slice_select``
-3.0 ps). Where both worst paths are one path, no
hold cell of that kind can close both checks. Where they are different paths,
as above, the padding has to move onto the hold path's own branch.

Hold cells
----------

One cell in a chain of three, 20 ps input slew, each driving the next:

============  ========  ==========  ==========  ============  =======
cell          area um2  FF ps       SS ps       FF ps / um2   SS / FF
============  ========  ==========  ==========  ============  =======
HB1xp67 (R)   0.058     12.0/12.3   25.0/27.1   208           2.15
HB2xp67 (R)   0.073     20.6/22.7   42.8/50.7   297           2.16
HB3xp67 (R)   0.087     30.0/34.5   61.7/77.0   368           2.15
HB4xp67 (R)   0.102     40.1/47.3   82.3/105.4  428           2.15
HB1xp67 (L)   0.058     10.0/10.2   19.0/20.3   173           1.95
HB4xp67 (L)   0.102     33.3/38.6   61.1/77.4   352           1.92
BUFx2 (R)     0.073     11.5/12.1   23.0/26.5   162           2.10
============  ========  ==========  ==========  ============  =======

Delays are rise/fall. The regular cells cost the same SS delay for each
picosecond at FF, so the choice among them is one of area and of overshoot
on ends that miss by a few picoseconds. The LVT cells cost 10% less at SS
for 20% more area.

Trials
------

=======  ======================================================================
run      change against top-52
=======  ======================================================================
top-70   no hold repair in the tree step; port nets kept by the routed repair
top-71   tree step margin 0; port nets kept
top-72   tree step margin -15 ps; port nets kept
top-73   tree step keeps 40 ps of setup in hand; port nets kept
top-74   tree step keeps 80 ps of setup in hand; port nets kept
top-75   port nets kept by the routed repair, nothing else
top-76   tree step keeps 40 ps of setup in hand, nothing else
top-77   HB1xp67 barred in the tree step and the routed repair
top-78   HB1xp67 and HB2xp67 barred in both
=======  ======================================================================

Every trial from top-71 on also lets the routed repair lay buffers up to 40%
of the instances. It never came near that limit, so that setting alone
changes nothing.

=======  ========  =======  =========  =======  ======  ===========  ======
run      setup SS  ends     TNS SS     hold FF  ends    flow setup   hold
         ps        missing  ns         ps       missing final ps     cells
=======  ========  =======  =========  =======  ======  ===========  ======
top-52   -46.9     595      -9.8       -2.9     218     -46.4        12.1%
top-70   --        --       --         --       --      +26.5        0.0%
top-71   -59.6     2,248    -31.0      +0.1     0       -125.0       11.3%
top-72   -83.8     971      -13.7      -2.2     149     -85.3        10.4%
top-73   -102.5    1,029    -26.2      -4.0     61      -102.1       12.3%
top-74   -91.4     1,120    -17.9      -0.2     5       -90.4        11.8%
top-75   -67.3     648      -12.5      -3.8     379     -68.0        11.7%
top-76   -55.8     1,714    -27.3      +0.9     0       -74.6        11.7%
top-77   -82.1     2,203    -44.1      -0.0     2       -88.9        12.3%
top-78   -101.9    1,099    -19.6      -1.2     4       -104.3       14.8%
=======  ========  =======  =========  =======  ======  ===========  ======

The slacks are those of the paths from the inputs alone (5,699 ends, all in
the top's registers), read in the func mode at each corner by a session that
loads the design as flat timing does and reports every input end. That
session was run by hand and is not part of the tree. For top-52 its worst
figures agree with those of ``make flat-timing`` (-46.8 and -2.9 ps) to
rounding. Flow setup is the top's own final report, hold cells their share
of the top's cell area.

* top-70: the routed repair laid 12,798 hold cells in its first round, and
  setup on routed wires fell from +21.2 to -187.4 ps. The repair took that
  round back and the next, so the top ended with no hold cells and 95 ps of
  hold missing. The routed repair cannot lay the whole padding at once.
* top-71 and top-72: a lower margin in the tree step still filled the
  buffer limit at 0 ps and left more to the routed repair at -15 ps, whose
  rounds then lost 59 to 70 ps of setup.
* top-75: with the port nets kept, the routed repair put its cells on the
  port buffer's output, which feeds the same shared logic (``ing_valid[3]``
  took a BUFx2 there), and could no longer change the net to the buffer.
  Setup fell by 20 ps against top-52 with the tree step unchanged.
* top-73, top-74 and top-76: with setup in hand, fewer ends took setup
  slack for hold in the tree step (471 and 129 against 800). Hold at FF on
  the inputs closed in top-76, and setup was 9 to 56 ps worse.
* top-77 and top-78: without the small cells the repair took BUFx2 and
  BUFx4 for the small steps (1,967 of 14,897 hold cells in top-77, 7,555 of
  17,666 in top-78), which give less delay for their area than HB1xp67, and
  overshot ends that missed by a few picoseconds. Hold cells stayed at 12.3%
  and rose to 14.8%, and setup was 35 and 55 ps worse.

The routed repair's outcome moves by tens of picoseconds between runs that
differ in one setting, so a single run of each trial tells the sign of a
large effect only.

Open
----

* Setup at SS on the inputs (-46.9 ps in top-52) and hold cells at 12.1%
  against 7%. The padding has to go onto the hold-critical branch of each
  end (``ing_keep`` ahead of the counters' AND gates, the ``egr_ready``
  branches into ``full`` and ``slice_select``) rather than behind the gates
  that join the branches. Neither repair does that by itself, and the tree
  step's estimates leave it more setup slack to spend there than the routed
  wires do.
* The port buffers sized down to HB1xp67 drive two or three loads with 40 to
  65 ps of slew at SS.

Not run: sign-off (no partial check either), the clock report on any trial
(the trials leave the tree step's clock units and the trim as they were,
and top-52's clock report stands), and the targets check beyond the hold
cell share from each run's final summary.

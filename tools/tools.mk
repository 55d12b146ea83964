# PROGRAMS
SYNTH_EXE := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
IMAGE_EXE := openroad

# THREADS
# Two runs of four side by side stay within eight threads.
THREADS ?= 4

# LAYOUT OPTIONS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# its leaves aim at 37.5 ps of slew unless -max_slew says otherwise. At 55 ps
# (SS) the lane's tree was two levels shallower, and the slew stays near 40 ps
# at TT, under the 60 ps that sign-off allows.
LAYOUT_FLOW_ARGS := CTS_ARGS='-max_skew 40 -max_slew 55'
# The table's tree is bounded at 20 ps. Its worst path into the response
# registers read -6.1 ps on extracted wires at 40 ps and +13.2 ps at 20 ps,
# and its timing view's minimum period fell to 727 ps at SS.
LAYOUT_FLOW_ARGS_tunnel_table := CTS_ARGS='-max_skew 20 -max_slew 55'

# The lane aims at 40 ps. At 55 ps its bus port registers hung on clock gates
# fed by one buffer over 90 um of bare wire, whose delay does not scale with
# the corner, so those registers clocked 20 ps early at SS and 10 to 15 ps
# late at FF against the registers' mean, and their hold cells cost setup.
# At 40 ps that wire is buffered, for 12 ps more latency at SS.
LAYOUT_FLOW_ARGS_encap_lane := CTS_ARGS='-max_skew 40 -max_slew 40'

# The routed repair hook of the ECO stage, and the hold slack (ps) that it
# aims at on extracted wires. The lane aims at 2 ps, because 5 ps once cost
# 2,067 hold cells and took them over 7% of the cell area, and at none its
# response inputs missed hold by up to 1 ps at sign-off.
ECO_REPAIR := tools/route_repair.tcl
ECO_HOLD_MARGIN_encap_lane := 2
ECO_HOLD_MARGIN_tunnel_table := 5

# Options of the hold repair within it. Without -hold_missed_only it also
# pads ends that meet the margin, up to their setup slack. In lane-28 it put
# 496 hold cells on 536 ends, 417 of which already held 5 to 25 ps at FF, and
# ten ingress inputs then missed setup at sign-off by up to 2 ps.
ECO_HOLD_ARGS_encap_lane := -hold_missed_only

# SYNTHESIS
# synthesize TOP,RTL,SDC,OUT,VT
synthesize = SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_VT='$(5)' \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1

# LAYOUT
# layout_script SCRIPT,LOG runs a script on the layout database tool, which is
# also the flow's OPENROAD_EXE. The image tool reads its DEF, not its database.
layout_script = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
image_script = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_init -exit $(1) > $(2) 2>&1

# synth_summary DIR prints the synthesis log's result line.
synth_summary = grep -h "FLOW-040" $(1)/synth.log

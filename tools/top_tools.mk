# SYNTHESIS OF THE TOP
# synthesize_top RTL,SDC,OUT,VT,BLOCKS runs tools/top_synth.tcl, which reads
# the partitions' views (BLOCKS, pairs of Liberty and LEF) ahead of the cells.
synthesize_top = SYNTH_TOP=capstan_encap SYNTH_RTL='$(1)' SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_VT='$(4)' \
  SYNTH_BLOCKS='$(5)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/top_synth.tcl > $(3)/synth.log 2>&1

# CLOCK TRUNK
# The hook of the top's tree step that keeps the trunk nets on M6 and M7,
# with laypnr's set_net_routing.
TOP_TRUNK_ROUTING := tools/top_trunk_routing.tcl
# The trees behind the top's clock gates are built without looking at the
# data paths. With timing, laypnr's tree builder delayed five of the 23 gated
# trees to 230 to 260 ps, against 120 to 160 for the rest.
TOP_GATED_CTS_ARGS := -no_timing

# The top's routed repair aims at 10 ps of hold on extracted wires. Sign-off
# reads hold 10 to 15 ps worse than laypnr's extraction where a path leaves a
# unit that takes its clock early in the tree (the input units) for one
# behind a riser, because it prices the long trunk wires slower.
ECO_HOLD_MARGIN_capstan_encap := 10
# Its hold repair pads no end that already meets that margin, as the lane's.
ECO_HOLD_ARGS_capstan_encap := -hold_missed_only

# REPAIR ON SIGN-OFF'S PARASITICS
# laypnr's last rounds on the top (tools/signoff_repair.tcl), on parasitics
# that OpenROAD extracts as sign-off does. laypnr's repair prices a share of
# the period against area and stopped 1.2 ps short on three ends of top-164
# at its default, so speed is priced higher there.
TOP_SIGNOFF_REPAIR := tools/signoff_repair.tcl
TOP_SIGNOFF_ECO_AREA_PER_PERIOD := 30

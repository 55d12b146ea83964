# PLACEMENT
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
# Chains are stitched by location once the cells have their global places,
# before the placement repair buffers the scan nets.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_PARAMETER = LANE_SCAN_CHAINS
# Chains follow the clock gates, because a shift step from one gated branch to
# another missed hold about one time in three.
export SCAN_ORDER = clock_gate
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl

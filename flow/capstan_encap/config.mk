export PROJECT_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts
export TOP_VIEWS ?= $(PROJECT_HOME)/build/capstan_encap/views

export DESIGN_NAME = capstan_encap
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_HOME)/constraints/capstan_encap.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_HOME)/build/capstan_encap/synth/capstan_encap.v

# LIBRARIES
# Partitions come in as abstracts, a LEF and slow, typical and fast timing views
# each (top.mk), of which the flow reads the slow and the fast. The Makefile
# gives ASAP7_USE_VT and DONT_USE_CELLS.
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_VIEWS)/encap_lane.lef $(TOP_VIEWS)/tunnel_table.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/encap_lane_slow.lib $(TOP_VIEWS)/tunnel_table_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/encap_lane_fast.lib $(TOP_VIEWS)/tunnel_table_fast.lib

# FLOORPLAN
# Sizes are derived in runs/capstan_encap_floorplan.rst.
export DIE_AREA = 0 0 539.46 449.55
export CORE_AREA = 1.08 1.08 538.38 448.47
export TOP_WEST_COLUMN = 12
export TOP_SOUTH_STRIP = 27.84
export TOP_NORTH_STRIP = 23.46
export TOP_CHANNEL = 8
export TOP_TABLE_CHANNEL = 11
export TOP_TABLE_BOTTOM = 4.8
export TOP_KEEPOUT = 60
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
# The top's buses run up to 400 um across the strips. Repair strung BUFx2
# along them, about 540 ps from the table to lane 0.
export LEVEL_DONT_USE = BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
# Synthesis buffers are sized for wires of no length, and placement rebuilds
# them anyway.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# LAYER VALUES
# Every stage reads the layers' resistance and capacitance from here, the
# supply's M8 and M9 included, and the floorplan's database keeps them.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl

# ROUTING LAYERS
# Signals up to M7, which alone crosses the partitions; M8 and M9 are supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
# The top's own flops form the first chains of the scan ports, stitched once
# the cells have their global places. A chain keeps to one clock gate as long
# as it can, because a shift path between two gated trees shares only the
# tree above the gates: stitched by location, 3,200 hold cells stood on such
# steps in top-150 (11.7% of the hold cells' area).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_ORDER = clock_gate
export SCAN_CHAIN_PARAMETER = TOP_SCAN_CHAINS
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl

# REPORTS
# The stages write their own summaries, and the supply drop is estimated by
# flow/scripts/ir_estimate.tcl, so the stock metrics and drop analysis are
# left out.
export SKIP_REPORT_METRICS = 1
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk

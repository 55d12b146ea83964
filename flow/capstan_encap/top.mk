include tools/top_tools.mk

TOP_BUILD := build/capstan_encap
TOP_VIEWS := $(TOP_BUILD)/views
TOP_RESULTS := $(call results,capstan_encap)
TOP_REPORTS := $(call reports,capstan_encap)
TOP_RTL := rtl/encap_pkg.sv rtl/clock_gate.sv rtl/stream_skid.sv $(sort $(wildcard rtl/top_*.sv)) rtl/capstan_encap.sv
TOP_PARTITIONS := encap_lane tunnel_table
SCAN_CHAINS_capstan_encap := TOP_SCAN_CHAINS
TOP_VIEW_FILES := $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(part).lef \
  $(foreach corner,slow typical fast,$(TOP_VIEWS)/$(part)_$(corner).lib))
TOP_BLOCKS := $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(part)_slow.lib $(TOP_VIEWS)/$(part).lef)

# corner_libs CORNER lists the cell views of the flavours in VT, as the
# platform names them, and the SRAM view.
corner_libs = $(foreach vt,$(VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

TOP_FLOORPLAN_SCRIPTS = flow/scripts/top_floorplan.tcl flow/scripts/top_regions.tcl flow/scripts/top_pdn.tcl flow/scripts/top_post_pdn.tcl \
  flow/scripts/top_layer_rc.tcl \
  flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl flow/scripts/layout_summary.tcl flow/scripts/write_def.tcl
TOP_CTS_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/cts_pre.tcl \
  flow/scripts/cts_post.tcl flow/scripts/top_clock_tree.tcl flow/scripts/clock_units.tcl \
  $(TOP_TRUNK_ROUTING)
TOP_ROUTE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/report_grt.tcl
TOP_FINAL_SCRIPTS = flow/scripts/layout_summary.tcl flow/scripts/report_final.tcl flow/scripts/scan_report.tcl \
  flow/scripts/scan_count.tcl flow/scripts/ir_estimate.tcl flow/scripts/top_supply_rc.tcl flow/scripts/write_def.tcl

# The units whose registers take the top's inputs aim TOP_INPUT_LEAD percent
# of the partitions' mean arrival ahead of it at FF, and TOP_INPUT_LEAD_SLOW
# percent at SS, in the tree step and on routed wires. An input's minimum
# delay of 0 counts from the register nearest the top's mean, and a port path
# shares no clock path to credit, so a capture register behind that one needs
# hold cells for the whole difference at FF, and those cells are about twice
# as slow at SS, where the same register's setup binds. Where most of a
# unit's input registers also drive outputs (the egress skids' control and
# output selects), what its clock gives the input side it takes from the
# output side, and the unit leads by TOP_DUAL_LEAD and TOP_DUAL_LEAD_SLOW.
# At SS the pure input units stand 1% behind the mean, because the last
# repair stage reads the inputs' setup 2 to 4 ps better than sign-off, whose
# session of one corner takes another reference register (top-165: -1.9 ps
# on 18 inputs of lane 0's configuration skid; top-167: +2.7 ps).
TOP_INPUT_LEAD = 5
TOP_INPUT_LEAD_SLOW = -1
TOP_DUAL_LEAD = 1
TOP_DUAL_LEAD_SLOW = 0

# Hold cells on the top's port paths are bought at FF and paid at SS, where
# the same paths' setup binds. An RVT hold cell is about 2.0 times as slow at
# SS as at FF and its LVT twin 1.8 times, so the top's repair in the tree step
# and on routed wires takes no RVT buffers.
TOP_HOLD_DONT_USE = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUF*_ASAP7_75t_R

# The flow of the top, with the tool hook that keeps the clock trunk to its layers.
top_orfs = $(call orfs,capstan_encap) TOP_TRUNK_ROUTING=$(CURDIR)/$(TOP_TRUNK_ROUTING) \
  TOP_GATED_CTS_ARGS='$(TOP_GATED_CTS_ARGS)' TOP_INPUT_LEAD=$(TOP_INPUT_LEAD) TOP_INPUT_LEAD_SLOW=$(TOP_INPUT_LEAD_SLOW) TOP_DUAL_LEAD=$(TOP_DUAL_LEAD) TOP_DUAL_LEAD_SLOW=$(TOP_DUAL_LEAD_SLOW) \
  LEVEL_HOLD_DONT_USE='$(TOP_HOLD_DONT_USE)'
# top_def STAGE writes the DEF of a stage's database.
top_def = LAYOUT_DB=$(TOP_BUILD)/$(1).odb LAYOUT_DEF=$(TOP_BUILD)/$(1).def \
  $(call layout_script,flow/scripts/write_def.tcl,$(TOP_BUILD)/$(1)_def.log)
TOP_PLACE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/report_place.tcl flow/scripts/layout_summary.tcl \
  flow/scripts/top_image.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_count.tcl

.PHONY: top top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-ir
.PHONY: floorplan-check floorplan-faults top-early clock-report clock-report-fault clock-report-case
top: top-final
top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth/capstan_encap.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-place: $(TOP_BUILD)/place.def
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.def

# PARTITION VIEWS
# With TOP_VIEW_SOURCE = final, the default, the top takes the partitions' own
# views of their routed layouts (make lane-views table-views). With place it
# writes abstracts of their placed layouts here, one session a corner, because
# a session with both corners loaded gives the fast view the slow
# clock-to-output.
TOP_VIEW_SOURCE ?= final

ifeq ($(TOP_VIEW_SOURCE),final)
define top_view
$(TOP_VIEWS)/$(1).stamp: build/$(1)/views/$(1).lef $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib) FORCE
	$$(call stamp,$$@,build/$(1)/views/$(1).lef $(foreach corner,SS TT FF,build/$(1)/views/$(1)_$(corner).lib),final)

$(TOP_VIEWS)/$(1).lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/$(1)_$(corner).lib) &: $(TOP_VIEWS)/$(1).stamp
	cp build/$(1)/views/$(1).lef $(TOP_VIEWS)/$(1).lef
	cp build/$(1)/views/$(1)_SS.lib $(TOP_VIEWS)/$(1)_slow.lib
	cp build/$(1)/views/$(1)_TT.lib $(TOP_VIEWS)/$(1)_typical.lib
	cp build/$(1)/views/$(1)_FF.lib $(TOP_VIEWS)/$(1)_fast.lib
endef
else
define top_view
$(TOP_VIEWS)/$(1).stamp: build/$(1)/place.def FORCE
	$$(call stamp,$$@,build/$(1)/place.def constraints/$(1).sdc flow/scripts/top_views.tcl,place $(VT))

$(TOP_VIEWS)/$(1).lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/$(1)_$(corner).lib) &: $(TOP_VIEWS)/$(1).stamp
	$$(call top_view_corner,$(1),SS,slow) VIEW_LEF=$(TOP_VIEWS)/$(1).lef $$(call layout_script,flow/scripts/top_views.tcl,$(TOP_VIEWS)/$(1)_slow.log)
	$$(call top_view_corner,$(1),TT,typical) $$(call layout_script,flow/scripts/top_views.tcl,$(TOP_VIEWS)/$(1)_typical.log)
	$$(call top_view_corner,$(1),FF,fast) $$(call layout_script,flow/scripts/top_views.tcl,$(TOP_VIEWS)/$(1)_fast.log)
endef
endif

# top_view_corner PARTITION,CORNER,NAME sets up one view session.
top_view_corner = VIEW_DB=build/$(1)/place.odb VIEW_SDC=constraints/$(1).sdc VIEW_OUT_SDC=$(TOP_VIEWS)/$(1)_views.sdc \
  VIEW_LIBS='$(call corner_libs,$(2))' VIEW_LIB=$(TOP_VIEWS)/$(1)_$(3).lib SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR)

$(foreach part,$(TOP_PARTITIONS),$(eval $(call top_view,$(part))))

# SYNTHESIS
$(TOP_BUILD)/synth.stamp: $(TOP_VIEW_FILES) FORCE
	$(call stamp,$@,$(TOP_RTL) constraints/capstan_encap.sdc tools/top_synth.tcl tools/synth.tcl tools/top_tools.mk $(TOP_VIEW_FILES),$(VT))

$(TOP_BUILD)/synth/capstan_encap.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/synth
	$(call timed,capstan_encap,synth,$(call synthesize_top,$(TOP_RTL),constraints/capstan_encap.sdc,$(TOP_BUILD)/synth,$(VT),$(TOP_BLOCKS)))
	@$(call synth_summary,$(TOP_BUILD)/synth)
	@touch $@

# FLOORPLAN
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/capstan_encap.v FORCE
	$(call stamp,$@,$< constraints/capstan_encap.sdc flow/capstan_encap/config.mk $(TOP_FLOORPLAN_SCRIPTS) $(TOP_VIEW_FILES),$(VT) $(FLOW_DONT_USE))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/capstan_encap.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/capstan_encap.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call timed,capstan_encap,floorplan,$(call orfs,capstan_encap) do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	LAYOUT_DB=$(TOP_BUILD)/floorplan.odb LAYOUT_DEF=$@ $(call layout_script,flow/scripts/write_def.tcl,$(TOP_BUILD)/floorplan_def.log)

# PLACEMENT
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call stamp,$@,$< $(TOP_PLACE_SCRIPTS),$(VT) $(FLOW_DONT_USE))

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/floorplan.def
	$(call timed,capstan_encap,place,$(call orfs,capstan_encap) do-place do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/place.odb
	cp $(TOP_REPORTS)/summary_place.rpt $(TOP_REPORTS)/paths_place.rpt $(TOP_REPORTS)/hold_paths_place.rpt $(TOP_BUILD)/
	LAYOUT_DB=$(TOP_BUILD)/place.odb LAYOUT_DEF=$@ $(call layout_script,flow/scripts/write_def.tcl,$(TOP_BUILD)/place_def.log)
	LAYOUT_DEF=$@ LAYOUT_IMAGE=$(TOP_BUILD)/place.png LAYOUT_LEFS='$(filter %.lef,$(TOP_VIEW_FILES))' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call image_script,flow/scripts/top_image.tcl,$(TOP_BUILD)/place_image.log)

# CLOCK TREE
# The tree starts from the repaired placement, which the stock tree step would skip.
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp FORCE
	$(call stamp,$@,$< flow/capstan_encap/cts.mk constraints/capstan_encap.sdc $(TOP_CTS_SCRIPTS),$(VT) $(FLOW_DONT_USE) $(call layout_args,capstan_encap) $(TOP_GATED_CTS_ARGS) $(TOP_INPUT_LEAD) $(TOP_INPUT_LEAD_SLOW) $(TOP_DUAL_LEAD) $(TOP_DUAL_LEAD_SLOW) $(TOP_HOLD_DONT_USE))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/place.def
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call timed,capstan_encap,cts,$(top_orfs) do-cts)
	cp $(TOP_REPORTS)/summary_cts.rpt $(TOP_REPORTS)/paths_cts.rpt $(TOP_REPORTS)/hold_paths_cts.rpt \
	  $(TOP_REPORTS)/clock_cts.rpt $(TOP_BUILD)/
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(call top_def,cts)

# GLOBAL ROUTE
# The route stops on overflow, so detailed routing never starts on a congested die.
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.stamp FORCE
	$(call stamp,$@,$< flow/capstan_encap/route.mk $(TOP_ROUTE_SCRIPTS),$(VT) $(FLOW_DONT_USE))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp $(TOP_BUILD)/cts.odb
	$(call timed,capstan_encap,grt,$(top_orfs) do-5_1_grt)
	cp $(TOP_REPORTS)/summary_grt.rpt $(TOP_REPORTS)/paths_grt.rpt $(TOP_REPORTS)/hold_paths_grt.rpt \
	  $(TOP_REPORTS)/clock_grt.rpt $(TOP_REPORTS)/congestion.rpt $(TOP_BUILD)/
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(call top_def,grt)

# DETAILED ROUTE AND FILLERS
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb
	$(call timed,capstan_encap,route,$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route_drc.rpt
	cp $(TOP_RESULTS)/5_route.odb $@
	$(call top_def,route)

# ROUTED REPAIR
# The partitions are timed by their routed views at both corners. The chains
# ahead of the top's clock units are trimmed on the routed wires first, and
# the repair hook runs after them.
TOP_ECO_SCRIPTS = $(ECO_SCRIPTS) flow/scripts/top_clock_trim.tcl flow/scripts/clock_units.tcl flow/scripts/hold_trim.tcl \
  flow/scripts/cell_swaps.tcl

# A unit gains at most TOP_TRIM_STAGES chain buffers, its chain takes one of
# TOP_TRIM_MASTERS (the first the default), and the first buffer of its chain
# takes one of TOP_TRIM_SIZES in the chain's threshold voltage.
TOP_TRIM_STAGES = 6
TOP_TRIM_MASTERS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R
TOP_TRIM_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# An RVT cell on a setup miss takes its LVT twin where its paths keep this
# much hold (ps), as much as the routed repair aims at.
TOP_HOLD_TRIM_MARGIN = 5

# A hold cell goes where its paths keep this much hold (ps) without it.
TOP_HOLD_ROOM_MARGIN = 8

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/grt.stamp FORCE
	$(call stamp,$@,$< constraints/capstan_encap.sdc $(TOP_ECO_SCRIPTS),$(VT) $(FLOW_DONT_USE) $(strip $(ECO_HOLD_MARGIN_capstan_encap) $(ECO_HOLD_ARGS_capstan_encap)) $(TOP_TRIM_STAGES) $(TOP_TRIM_MASTERS) $(TOP_TRIM_SIZES) $(TOP_HOLD_TRIM_MARGIN) $(TOP_HOLD_ROOM_MARGIN) $(TOP_HOLD_DONT_USE) $(TOP_INPUT_LEAD) $(TOP_INPUT_LEAD_SLOW) $(TOP_DUAL_LEAD) $(TOP_DUAL_LEAD_SLOW))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/route.odb
	$(call timed,capstan_encap,eco,ECO_DB_IN=$(TOP_BUILD)/route.odb ECO_DB_OUT=$@ LEVEL_SDC=constraints/capstan_encap.sdc \
	  ECO_SLOW_LIBS='$(call cell_libs,SS) $(TOP_VIEWS)/encap_lane_slow.lib $(TOP_VIEWS)/tunnel_table_slow.lib' \
	  ECO_FAST_LIBS='$(call cell_libs,FF) $(TOP_VIEWS)/encap_lane_fast.lib $(TOP_VIEWS)/tunnel_table_fast.lib' \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(FILL_MASTERS)' \
	  ECO_REPAIR=flow/scripts/top_clock_trim.tcl TOP_ROUTED_REPAIR=$(ECO_REPAIR) TOP_VIEWS=$(TOP_VIEWS) \
	  TOP_TRIM_STAGES=$(TOP_TRIM_STAGES) TOP_TRIM_MASTERS='$(TOP_TRIM_MASTERS)' TOP_TRIM_SIZES='$(TOP_TRIM_SIZES)' TOP_INPUT_LEAD=$(TOP_INPUT_LEAD) TOP_INPUT_LEAD_SLOW=$(TOP_INPUT_LEAD_SLOW) TOP_DUAL_LEAD=$(TOP_DUAL_LEAD) TOP_DUAL_LEAD_SLOW=$(TOP_DUAL_LEAD_SLOW) HOLD_TRIM_MARGIN=$(TOP_HOLD_TRIM_MARGIN) HOLD_ROOM_MARGIN=$(TOP_HOLD_ROOM_MARGIN) LEVEL_HOLD_DONT_USE='$(TOP_HOLD_DONT_USE)' \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_capstan_encap) ECO_HOLD_ARGS='$(ECO_HOLD_ARGS_capstan_encap)' REPORTS_DIR=$(TOP_BUILD) FLOW_SCRIPTS=flow/scripts \
	  $(call layout_script,flow/scripts/eco.tcl,$(TOP_BUILD)/eco.log))
	$(call top_def,eco)

# REPAIR ON SIGN-OFF'S PARASITICS
# The last rounds of repair read the routed top as sign-off extracts it, in
# OpenROAD (flow/scripts/signoff_parasitics.tcl), and aim at
# TOP_SIGNOFF_ECO_SETUP_MARGIN of setup and TOP_SIGNOFF_ECO_MARGIN of hold
# (ps) there. A round that loses is taken back.
#
# Its port budgets count from registers of the top that bound, at each corner,
# the reference registers of flat timing and of sign-off's sessions of the top
# (flow/scripts/port_bounds.tcl), so it reads the partitions' routed netlists
# and parasitics. With that reading the margins need cover only the final
# stage's and sign-off's own extraction: 2 ps of hold and 1 ps of setup. At 1
# ps of hold the stage ended at -0.1 ps (top-178), at 2 ps at +0.9 ps
# (top-179).
# Each round first takes out hold cells whose paths keep
# TOP_SIGNOFF_ECO_ROOM_MARGIN without them.
#
# A last round changes threshold voltages only, so that both extractions
# stay as they are: paths between registers are lifted to
# TOP_SIGNOFF_ECO_REGISTER_MARGIN of setup, which covers the router's
# extraction that the hand-off model is written from (the margin of 6 ps
# that every path had up to top-168), and hold cells between registers that
# the router's extraction reads below the hold margin take their RVT twins.
TOP_SIGNOFF_ECO_SCRIPTS = $(TOP_SIGNOFF_REPAIR) flow/scripts/signoff_parasitics.tcl flow/scripts/cell_swaps.tcl \
  scripts/kit_lefs.tcl flow/scripts/layout_summary.tcl flow/scripts/port_bounds.tcl flow/scripts/port_reference.tcl
TOP_SIGNOFF_ECO_PARTITIONS = build/encap_lane/final.v build/tunnel_table/final.v \
  build/encap_lane/final_signoff.spef build/tunnel_table/final_signoff.spef
# A SPEF carries the time that it was written, so the stamp takes the
# partitions' layouts that it is extracted from, and the stage goes by the
# stamp alone.
TOP_SIGNOFF_ECO_LAYOUTS = build/encap_lane/final.v build/tunnel_table/final.v \
  build/encap_lane/final.def build/tunnel_table/final.def
TOP_SIGNOFF_ECO_ROUNDS = 5
TOP_SIGNOFF_ECO_MARGIN = 2
TOP_SIGNOFF_ECO_SETUP_MARGIN = 1
TOP_SIGNOFF_ECO_REGISTER_MARGIN = 6
TOP_SIGNOFF_ECO_ROOM_MARGIN = 4
EXTRACT_EXE := openroad

$(TOP_BUILD)/signoff_eco.stamp: $(TOP_BUILD)/eco.stamp FORCE | $(TOP_SIGNOFF_ECO_PARTITIONS)
	$(call stamp,$@,$< constraints/capstan_encap.sdc $(TOP_SIGNOFF_ECO_SCRIPTS) $(TOP_SIGNOFF_ECO_LAYOUTS),$(VT) $(FLOW_DONT_USE) $(TOP_HOLD_DONT_USE) $(TOP_SIGNOFF_ECO_ROUNDS) $(TOP_SIGNOFF_ECO_MARGIN) $(TOP_SIGNOFF_ECO_SETUP_MARGIN) $(TOP_SIGNOFF_ECO_REGISTER_MARGIN) $(TOP_SIGNOFF_ECO_ROOM_MARGIN) $(TOP_SIGNOFF_ECO_AREA_PER_PERIOD))

$(TOP_BUILD)/signoff_eco.odb: $(TOP_BUILD)/signoff_eco.stamp $(TOP_BUILD)/eco.odb | $(TOP_SIGNOFF_ECO_PARTITIONS)
	$(call timed,capstan_encap,signoff_eco,ECO_DB_IN=$(TOP_BUILD)/eco.odb ECO_DB_OUT=$@ LEVEL_SDC=constraints/capstan_encap.sdc \
	  ECO_SLOW_LIBS='$(call cell_libs,SS) $(TOP_VIEWS)/encap_lane_slow.lib $(TOP_VIEWS)/tunnel_table_slow.lib' \
	  ECO_FAST_LIBS='$(call cell_libs,FF) $(TOP_VIEWS)/encap_lane_fast.lib $(TOP_VIEWS)/tunnel_table_fast.lib' \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)' LEVEL_HOLD_DONT_USE='$(TOP_HOLD_DONT_USE)' FILL_CELLS='$(FILL_MASTERS)' \
	  SIGNOFF_ECO_ROUNDS=$(TOP_SIGNOFF_ECO_ROUNDS) SIGNOFF_ECO_MARGIN=$(TOP_SIGNOFF_ECO_MARGIN) SIGNOFF_ECO_SETUP_MARGIN=$(TOP_SIGNOFF_ECO_SETUP_MARGIN) SIGNOFF_ECO_REGISTER_MARGIN=$(TOP_SIGNOFF_ECO_REGISTER_MARGIN) SIGNOFF_ECO_ROOM_MARGIN=$(TOP_SIGNOFF_ECO_ROOM_MARGIN) SIGNOFF_ECO_AREA_PER_PERIOD=$(TOP_SIGNOFF_ECO_AREA_PER_PERIOD) EXTRACT_EXE=$(EXTRACT_EXE) \
	  EXTRACT_LEFS='$(filter %.lef,$(TOP_VIEW_FILES))' PROJECT_HOME=$(CURDIR) REPORTS_DIR=$(TOP_BUILD) FLOW_SCRIPTS=flow/scripts \
	  PORT_LIBS_SS='$(call cell_libs,SS)' PORT_LIBS_FF='$(call cell_libs,FF)' \
	  PORT_VIEWS_SS='$(TOP_VIEWS)/encap_lane_slow.lib $(TOP_VIEWS)/tunnel_table_slow.lib' \
	  PORT_VIEWS_FF='$(TOP_VIEWS)/encap_lane_fast.lib $(TOP_VIEWS)/tunnel_table_fast.lib' \
	  PORT_LANE_NETLIST=build/encap_lane/final.v PORT_TABLE_NETLIST=build/tunnel_table/final.v \
	  PORT_LANE_SPEF=build/encap_lane/final_signoff.spef PORT_TABLE_SPEF=build/tunnel_table/final_signoff.spef \
	  REFERENCE_EXE_FLAT=$(OPENROAD_EXE) REFERENCE_EXE_TOP=sta REFERENCE_THREADS=2 \
	  $(call layout_script,$(TOP_SIGNOFF_REPAIR),$(TOP_BUILD)/signoff_eco.log))
	cp $@ $(TOP_RESULTS)/5_route.odb
	$(call top_def,signoff_eco)

# FINAL DATABASE, EXTRACTION AND GDS
# The GDS takes in the partitions' own GDS, whose SRAM cells stay empty. The
# stock final report deletes the routing obstructions before it writes its
# DEF, so the final DEF is written from the final database, with the
# keep-out's blockages on M1 to M7.
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/signoff_eco.stamp $(foreach part,$(TOP_PARTITIONS),build/$(part)/views/$(part).gds) FORCE
	$(call stamp,$@,$< $(TOP_FINAL_SCRIPTS) $(foreach part,$(TOP_PARTITIONS),build/$(part)/views/$(part).gds),$(VT))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.stamp $(TOP_BUILD)/signoff_eco.odb
	$(call timed,capstan_encap,final,$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call timed,capstan_encap,gds,$(top_orfs) do-gds)
	cp $(TOP_REPORTS)/summary_final.rpt $(TOP_REPORTS)/paths_final.rpt $(TOP_REPORTS)/hold_paths_final.rpt \
	  $(TOP_REPORTS)/clock_final.rpt $(TOP_BUILD)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	$(call top_def,final)
	$(call scan_report,capstan_encap,$(TOP_BUILD)/final.odb)
	$(call top_ir_estimate,final)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def ;

# SUPPLY DROP ESTIMATE
# top_ir_estimate STAGE estimates the static drop of the top's own cells, fed
# at its M9 pins, with the partitions drawing nothing.
top_ir_estimate = LAYOUT_DB=$(TOP_BUILD)/$(1).odb LAYOUT_SDC=constraints/capstan_encap.sdc LAYOUT_REPORTS=$(TOP_BUILD)/$(1)_ \
  LAYOUT_LIBS='$(call cell_libs,TT) $(TOP_VIEWS)/encap_lane_typical.lib $(TOP_VIEWS)/tunnel_table_typical.lib' \
  LAYOUT_SUPPLY_RC=flow/scripts/top_supply_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call layout_script,flow/scripts/ir_estimate.tcl,$(TOP_BUILD)/$(1)_ir.log)

top-ir: $(TOP_BUILD)/place.def
	$(call top_ir_estimate,place)
	@grep -h "Worstcase IR drop\|Percentage drop" $(TOP_BUILD)/place_ir.log

# CLOCK REPORT
# clock_report NETLIST,SPEF,REPORT,LOG times the clock flat at SS, with the
# partitions' routed netlists and parasitics in place of their views, and
# fails on a missed limit or a figure that can't be read.
CLOCK_LIMITS := tap_spread 15 pin_to_tap 324 tap_to_register 326 insertion 650 skew 120 level_skew 60
CLOCK_PARTITION_SPEFS := $(foreach lane,0 1 2 3,u_lane$(lane) build/encap_lane/views/encap_lane.spef) \
  u_table build/tunnel_table/views/tunnel_table.spef
clock_report = CLOCK_LIBS='$(call cell_libs,SS)' CLOCK_TOP=capstan_encap CLOCK_PORT=clk CLOCK_ROOT_PATTERN='clock_root_*' CLOCK_CORNER=SS CLOCK_MODE=func \
  CLOCK_NETLISTS='build/encap_lane/views/encap_lane.v build/tunnel_table/views/tunnel_table.v $(1)' \
  CLOCK_TOP_SPEF=$(2) CLOCK_PARTITION_SPEFS='$(CLOCK_PARTITION_SPEFS)' CLOCK_SDC=constraints/capstan_encap.sdc \
  CLOCK_LIMITS='$(CLOCK_LIMITS)' CLOCK_REPORT=$(3) $(call layout_script,scripts/clock_report.tcl,$(4))

clock-report: $(TOP_BUILD)/final.def
	@$(call check_items,clock-report,clock-report) $(call clock_report,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.spef,$(TOP_BUILD)/clock_report.txt,$(TOP_BUILD)/clock_report.log); \
	  status=$$?; grep -E '^(tap|registers|corner|FAIL)|limit|clock report' $(TOP_BUILD)/clock_report.log; exit $$status

# Each netlist that tests/cases/clock_report_faults.sh writes from the final
# one must fail the report.
clock-report-fault: $(TOP_BUILD)/final.def
	tests/cases/clock_report_faults.sh

clock-report-case:
	$(call clock_report,$(CLOCK_CASE_NETLIST),$(TOP_BUILD)/final.spef,$(CLOCK_CASE_REPORT),$(CLOCK_CASE_LOG))

# FLOORPLAN CHECK
# floorplan_check LEVEL,CONFIG,LEFS checks one level's placed layout and the
# flow settings, and fails on a failed rule or an unreadable input. Every
# level is checked.
floorplan_check = ($(call check_items,floorplan-check,$(1)) CHECK_DEF=build/$(1)/place.def CHECK_CONFIG=$(2) CHECK_LEFS='$(3)' \
  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_floorplan.tcl > build/$(1)/floorplan_check.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|NOT CHECKED|check_floorplan)' build/$(1)/floorplan_check.log; exit $$status)

floorplan-check: build/encap_lane/place.def build/tunnel_table/place.def $(TOP_BUILD)/place.def
	@status=0; \
	$(call floorplan_check,encap_lane,flow/encap_lane/config.mk,) || status=1; \
	$(call floorplan_check,tunnel_table,flow/tunnel_table/config.mk,) || status=1; \
	$(call floorplan_check,capstan_encap,flow/capstan_encap/config.mk,$(filter %.lef,$(TOP_VIEW_FILES))) || status=1; \
	exit $$status

# Each fault of tests/cases/floorplan_faults.tcl must fail the check.
floorplan-faults: build/encap_lane/place.def $(TOP_BUILD)/place.def
	tests/cases/floorplan_faults.sh

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/place.def
	signoff run signoff/capstan_encap.toml --early $< --out $(TOP_BUILD)/signoff_early -j $(THREADS)

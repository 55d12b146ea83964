include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT := RVT LVT SLVT
# Repair adds no SLVT cell, so SLVT stays near the share that synthesis gives;
# only the top's last round of threshold voltages takes SLVT twins.
# The weak xp cells are barred by name, all but the hold buffers (HB), which
# give hold repair the most delay for their area.
XP_CELLS := $(sort $(shell sed -n 's/^MACRO \([A-Za-z0-9]*\)xp[0-9]*_ASAP7_75t_R$$/\1/p' \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | grep -v '^HB'))
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(XP_CELLS)) *_ASAP7_75t_SL DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* ICG*

.PHONY: all lane table FORCE
all: lane table

# RTL_NAME on the command line replaces the design file's list, for a stand-in.
rtl_files = $(or $(RTL_$(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
results = build/$(1)/orfs/results/asap7/$(1)/base
reports = build/$(1)/orfs/reports/asap7/$(1)/base

# check_items CHECK,PART names the file of judged items that one part of an
# own check writes, for CI to compare with signoff/pending.
CHECK_ITEMS ?= build/items
check_items = CHECK_ITEMS=$(CHECK_ITEMS)/$(1)/$(2).tsv

# stamp FILE,INPUTS,SETTINGS rewrites FILE only when the content of the inputs
# or the settings change, so that make goes by content, not by dates.
define stamp
	@mkdir -p $(dir $(1))
	@sums=$$(sha256sum $(2)) && { echo '$(3)'; echo "$$sums"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# timed LEVEL,STAGE,COMMANDS appends the stage's time to build/LEVEL/times.txt.
timed = start=$$(date +%s) && $(3) && echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/times.txt

# A level's own LAYOUT_FLOW_ARGS_LEVEL replaces the common layout options.
layout_args = $(or $(LAYOUT_FLOW_ARGS_$(1)),$(LAYOUT_FLOW_ARGS))

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) ASAP7_USE_VT='$(VT)' DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(call layout_args,$(1))

FLOORPLAN_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl flow/scripts/port_regions.tcl \
  flow/scripts/pdn.tcl flow/scripts/layout_summary.tcl flow/scripts/report_floorplan.tcl flow/scripts/write_def.tcl
PLACE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/report_place.tcl \
  flow/scripts/layout_image.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_count.tcl flow/scripts/scan_report.tcl
CTS_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
  flow/scripts/clock_insertion.tcl flow/partition_cts.mk
ROUTE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/report_grt.tcl
FINAL_SCRIPTS = flow/scripts/layout_summary.tcl flow/scripts/report_final.tcl flow/scripts/scan_report.tcl \
  flow/scripts/ir_estimate.tcl flow/scripts/write_def.tcl
VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/abstract.tcl

# scan_report LEVEL,DB traces the chains of a database into build/LEVEL/scan_chains.json.
scan_report = LAYOUT_DB=$(2) SCAN_REPORT=build/$(1)/scan_chains.json PROJECT_HOME=$(CURDIR) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
  SCAN_CHAIN_PARAMETER=$(SCAN_CHAINS_$(1)) $(call layout_script,flow/scripts/scan_report.tcl,build/$(1)/scan_report.log)
SCAN_CHAINS_encap_lane := LANE_SCAN_CHAINS
SCAN_CHAINS_tunnel_table := TABLE_SCAN_CHAINS

# ir_estimate LEVEL,STAGE estimates the static supply drop of build/LEVEL/STAGE.odb.
ir_estimate = LAYOUT_DB=build/$(1)/$(2).odb LAYOUT_SDC=constraints/$(1).sdc LAYOUT_REPORTS=build/$(1)/$(2)_ \
  LAYOUT_LIBS='$(call cell_libs,TT)' PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/scripts/ir_estimate.tcl,build/$(1)/$(2)_ir.log)

# cell_libs CORNER lists the cell views of the flavours in VT at one corner, as
# the platform names them, and the SRAM view.
cell_libs = $(foreach vt,$(VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FILL_MASTERS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/layout_summary.tcl $(ECO_REPAIR)

# Each timing view is written in a session of its own, since a session with
# several corners gives every view the slow corner's clock-to-output.
VIEW_CORNERS := SS TT FF

# LEVEL NAME,SHORT
define level
.PHONY: $(2) $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-views $(2)-ir
$(2): $(2)-views
$(2)-synth: build/$(1)/synth/$(1).v
$(2)-floorplan: build/$(1)/floorplan.def
$(2)-place: build/$(1)/place.def
$(2)-cts: build/$(1)/cts.odb
$(2)-grt: build/$(1)/grt.odb
$(2)-route: build/$(1)/route.odb
$(2)-eco: build/$(1)/eco.odb
$(2)-final: build/$(1)/final.def
$(2)-views: build/$(1)/views/$(1).lef

# SYNTHESIS
build/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,$$(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk,$(VT))

build/$(1)/synth/$(1).v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)/synth
	$$(call timed,$(1),synth,$$(call synthesize,$(1),$$(call rtl_files,$(1)),constraints/$(1).sdc,build/$(1)/synth,$(VT)))
	@$(call synth_summary,build/$(1)/synth)
	@touch $$@

# FLOORPLAN
build/$(1)/floorplan.stamp: build/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$@,$$< constraints/$(1).sdc flow/$(1)/config.mk flow/scripts/$(1)_*.tcl $(FLOORPLAN_SCRIPTS),$(VT) $(FLOW_DONT_USE))

build/$(1)/floorplan.def: build/$(1)/floorplan.stamp
	@mkdir -p $(call results,$(1))
	cp build/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$$(call timed,$(1),floorplan,$$(call orfs,$(1)) do-1_synth do-floorplan)
	cp $(call results,$(1))/2_floorplan.odb build/$(1)/floorplan.odb
	LAYOUT_DB=build/$(1)/floorplan.odb LAYOUT_DEF=$$@ $$(call layout_script,flow/scripts/write_def.tcl,build/$(1)/floorplan_def.log)

# PLACEMENT
build/$(1)/place.stamp: build/$(1)/floorplan.stamp FORCE
	$$(call stamp,$$@,$$< flow/$(1)/place.mk $(PLACE_SCRIPTS),$(VT) $(FLOW_DONT_USE))

build/$(1)/place.def: build/$(1)/place.stamp build/$(1)/floorplan.def
	$$(call timed,$(1),place,$$(call orfs,$(1)) do-place do-3_6_place_repair_timing)
	cp $(call results,$(1))/3_6_place_repair_timing.odb build/$(1)/place.odb
	cp $(call reports,$(1))/summary_place.rpt $(call reports,$(1))/paths_place.rpt $(call reports,$(1))/hold_paths_place.rpt build/$(1)/
	LAYOUT_DB=build/$(1)/place.odb LAYOUT_DEF=$$@ $$(call layout_script,flow/scripts/write_def.tcl,build/$(1)/place_def.log)
	LAYOUT_DEF=$$@ LAYOUT_IMAGE=build/$(1)/place.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call image_script,flow/scripts/layout_image.tcl,build/$(1)/place_image.log)
	$$(call scan_report,$(1),build/$(1)/place.odb)

# CLOCK TREE
# The tree starts from the repaired placement, which the stock tree step would skip.
build/$(1)/cts.stamp: build/$(1)/place.stamp FORCE
	$$(call stamp,$$@,$$< flow/$(1)/cts.mk constraints/$(1).sdc $(CTS_SCRIPTS),$(VT) $(FLOW_DONT_USE) $(call layout_args,$(1)))

build/$(1)/cts.odb: build/$(1)/cts.stamp build/$(1)/place.def
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$$(call timed,$(1),cts,$$(call orfs,$(1)) do-cts)
	cp $(call reports,$(1))/summary_cts.rpt $(call reports,$(1))/paths_cts.rpt $(call reports,$(1))/hold_paths_cts.rpt \
	  $(call reports,$(1))/clock_cts.rpt $(call reports,$(1))/sram_clocks_cts.rpt build/$(1)/
	cp $(call results,$(1))/4_cts.odb $$@

# GLOBAL ROUTE
# The route stops on overflow, so detailed routing never starts on a congested die.
build/$(1)/grt.stamp: build/$(1)/cts.stamp FORCE
	$$(call stamp,$$@,$$< flow/$(1)/route.mk $(ROUTE_SCRIPTS),$(VT) $(FLOW_DONT_USE))

build/$(1)/grt.odb: build/$(1)/grt.stamp build/$(1)/cts.odb
	$$(call timed,$(1),grt,$$(call orfs,$(1)) do-5_1_grt)
	cp $(call reports,$(1))/summary_grt.rpt $(call reports,$(1))/paths_grt.rpt $(call reports,$(1))/hold_paths_grt.rpt \
	  $(call reports,$(1))/clock_grt.rpt $(call reports,$(1))/congestion.rpt build/$(1)/
	cp $(call results,$(1))/5_1_grt.odb $$@

# DETAILED ROUTE AND FILLERS
build/$(1)/route.odb: build/$(1)/grt.odb
	$$(call timed,$(1),route,$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call reports,$(1))/5_route_drc.rpt build/$(1)/route_drc.rpt
	cp $(call results,$(1))/5_route.odb $$@

# ROUTED REPAIR
# The routed database takes the last timing repair on extracted wires, and
# the stock final steps go on from its result.
build/$(1)/eco.stamp: build/$(1)/grt.stamp FORCE
	$$(call stamp,$$@,$$< constraints/$(1).sdc $(ECO_SCRIPTS),$(VT) $(FLOW_DONT_USE) $(strip $(ECO_HOLD_MARGIN_$(1)) $(ECO_HOLD_ARGS_$(1))))

build/$(1)/eco.odb: build/$(1)/eco.stamp build/$(1)/route.odb
	$$(call timed,$(1),eco,ECO_DB_IN=build/$(1)/route.odb ECO_DB_OUT=$$@ LEVEL_SDC=constraints/$(1).sdc \
	  ECO_SLOW_LIBS='$$(call cell_libs,SS)' ECO_FAST_LIBS='$$(call cell_libs,FF)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(FILL_MASTERS)' ECO_REPAIR=$(ECO_REPAIR) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_HOLD_ARGS='$(ECO_HOLD_ARGS_$(1))' REPORTS_DIR=build/$(1) FLOW_SCRIPTS=flow/scripts \
	  $$(call layout_script,flow/scripts/eco.tcl,build/$(1)/eco.log))
	cp $$@ $(call results,$(1))/5_route.odb

# FINAL DATABASE, EXTRACTION AND GDS
build/$(1)/final.stamp: build/$(1)/eco.stamp FORCE
	$$(call stamp,$$@,$$< $(FINAL_SCRIPTS),$(VT))

build/$(1)/final.def: build/$(1)/final.stamp build/$(1)/eco.odb
	$$(call timed,$(1),final,$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$$(call timed,$(1),gds,$$(call orfs,$(1)) do-gds)
	cp $(call reports,$(1))/summary_final.rpt $(call reports,$(1))/paths_final.rpt $(call reports,$(1))/hold_paths_final.rpt \
	  $(call reports,$(1))/clock_final.rpt build/$(1)/
	cp $(call results,$(1))/6_final.odb build/$(1)/final.odb
	cp $(call results,$(1))/6_final.v build/$(1)/final.v
	cp $(call results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds
	cp $(call results,$(1))/6_final.def $$@
	$$(call scan_report,$(1),build/$(1)/final.odb)
	$$(call ir_estimate,$(1),final)

# Files that the final stage and the views write beside their targets, so
# that a rule which reads one of them names its maker.
build/$(1)/final.odb build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.gds: build/$(1)/final.def ;
build/$(1)/views/$(1).v build/$(1)/views/$(1).spef build/$(1)/views/$(1).gds \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib): build/$(1)/views/$(1).lef ;

# VIEWS FOR THE TOP
build/$(1)/views/$(1).lef: build/$(1)/final.def $(VIEW_SCRIPTS) constraints/$(1).sdc
	@mkdir -p build/$(1)/views
	$$(foreach corner,$(VIEW_CORNERS),VIEW_DB=build/$(1)/final.odb VIEW_SPEF=build/$(1)/final.spef VIEW_SDC=constraints/$(1).sdc \
	  VIEW_LIBS='$$(call cell_libs,$$(corner))' VIEW_LIB=build/$(1)/views/$(1)_$$(corner).lib \
	  VIEW_OUT_SDC=build/$(1)/views/$(1)_views.sdc SIGNOFF_MODE=func \
	  $$(call layout_script,flow/scripts/views.tcl,build/$(1)/views/$(1)_$$(corner).log) &&) true
	cp build/$(1)/final.v build/$(1)/views/$(1).v
	cp build/$(1)/final.spef build/$(1)/views/$(1).spef
	cp build/$(1)/final.gds build/$(1)/views/$(1).gds
	VIEW_DB=build/$(1)/final.odb VIEW_LEF=$$@ $$(call layout_script,flow/scripts/abstract.tcl,build/$(1)/views/$(1)_lef.log)

# SUPPLY DROP ESTIMATE
$(2)-ir: build/$(1)/place.def
	$$(call ir_estimate,$(1),place)
	@grep -h "Worstcase IR drop\|Percentage drop" build/$(1)/place_ir.log
endef

$(eval $(call level,encap_lane,lane))
$(eval $(call level,tunnel_table,table))

# TOP LEVEL
-include flow/capstan_encap/top.mk
-include tools/verify.mk
-include ci.mk
include flow/targets.mk
include clock_notes.mk
include flow/handoff.mk

# SIGN-OFF
# Every level from this checkout to GDS, then the sign-off command on each level
# whole, one at a time, and the project's own checks, each compared with the
# rows of signoff/pending as CI compares them (ci-own). Every step runs. The
# target fails if a level's verdict is FAIL or ERROR, or if an own check fails
# on an item that no row lists; what the rows list leaves the sign-off OPEN.
# A failed build stops the target before any sign-off.
SIGNOFF_JOBS ?= 6

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lane table top
	@status=0; \
	for level in encap_lane tunnel_table capstan_encap; do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k ci-own || status=1; \
	exit $$status

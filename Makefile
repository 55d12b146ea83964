include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT := RVT LVT SLVT
# The flow adds no SLVT cell, so SLVT stays at the share that synthesis gives.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* ICG*

.PHONY: all lane table FORCE
all: lane table

# RTL_NAME on the command line replaces the design file's list, for a stand-in.
rtl_files = $(or $(RTL_$(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
results = build/$(1)/orfs/results/asap7/$(1)/base
reports = build/$(1)/orfs/reports/asap7/$(1)/base

# stamp FILE,INPUTS,SETTINGS rewrites FILE only when the content of the inputs
# or the settings change, so that make goes by content, not by dates.
define stamp
	@mkdir -p $(dir $(1))
	@sums=$$(sha256sum $(2)) && { echo '$(3)'; echo "$$sums"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# timed LEVEL,STAGE,COMMANDS appends the stage's time to build/LEVEL/times.txt.
timed = start=$$(date +%s) && $(3) && echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/times.txt

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) ASAP7_USE_VT='$(VT)' DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOORPLAN_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/pdn.tcl flow/scripts/layout_summary.tcl flow/scripts/report_floorplan.tcl flow/scripts/write_def.tcl
PLACE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/layout_summary.tcl flow/scripts/report_place.tcl \
  flow/scripts/layout_image.tcl

# LEVEL NAME,SHORT
define level
.PHONY: $(2) $(2)-synth $(2)-floorplan $(2)-place $(2)-ir
$(2): $(2)-place
$(2)-synth: build/$(1)/synth/$(1).v
$(2)-floorplan: build/$(1)/floorplan.def
$(2)-place: build/$(1)/place.def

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

# SUPPLY DROP ESTIMATE
$(2)-ir: build/$(1)/place.def
	LAYOUT_DB=build/$(1)/place.odb LAYOUT_SDC=constraints/$(1).sdc LAYOUT_REPORTS=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call layout_script,flow/scripts/ir_estimate.tcl,build/$(1)/ir.log)
	@grep -h "Worstcase IR drop\|Percentage drop" build/$(1)/ir.log
endef

$(eval $(call level,encap_lane,lane))
$(eval $(call level,tunnel_table,table))

# TOP LEVEL
-include flow/capstan_encap/top.mk

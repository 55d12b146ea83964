include tools/top_tools.mk

TOP_BUILD := build/capstan_encap
TOP_VIEWS := $(TOP_BUILD)/views
TOP_RESULTS := $(call results,capstan_encap)
TOP_REPORTS := $(call reports,capstan_encap)
TOP_RTL := rtl/encap_pkg.sv rtl/clock_gate.sv rtl/stream_skid.sv $(sort $(wildcard rtl/top_*.sv)) rtl/capstan_encap.sv
TOP_PARTITIONS := encap_lane tunnel_table
TOP_VIEW_FILES := $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(part).lef \
  $(foreach corner,slow typical fast,$(TOP_VIEWS)/$(part)_$(corner).lib))
TOP_BLOCKS := $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(part)_slow.lib $(TOP_VIEWS)/$(part).lef)

# corner_libs CORNER lists the cell views of the flavours in VT, as the
# platform names them, and the SRAM view.
corner_libs = $(foreach vt,$(VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

TOP_FLOORPLAN_SCRIPTS = flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/top_post_pdn.tcl \
  flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl flow/scripts/layout_summary.tcl flow/scripts/write_def.tcl
TOP_PLACE_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/report_place.tcl flow/scripts/layout_summary.tcl \
  flow/scripts/top_image.tcl

.PHONY: top top-views top-synth top-floorplan top-place floorplan-check floorplan-faults top-early
top: top-place
top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth/capstan_encap.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-place: $(TOP_BUILD)/place.def

# PARTITION VIEWS
# With TOP_VIEW_SOURCE = final the top takes the partitions' own views of their
# routed layouts (make lane-views table-views). With place, the default until
# those exist, it writes abstracts of their placed layouts here, one session a
# corner, because a session with both corners loaded gives the fast view the
# slow clock-to-output.
TOP_VIEW_SOURCE ?= place

ifeq ($(TOP_VIEW_SOURCE),final)
define top_view
$(TOP_VIEWS)/$(1).stamp: build/$(1)/views/$(1).lef FORCE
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

# FLOORPLAN CHECK
# floorplan_check LEVEL,CONFIG,LEFS checks one level's placed layout and the
# flow settings; make stops on a failed rule or an unreadable input.
floorplan_check = CHECK_DEF=build/$(1)/place.def CHECK_CONFIG=$(2) CHECK_LEFS='$(3)' PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -no_init -exit scripts/check_floorplan.tcl > build/$(1)/floorplan_check.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|NOT CHECKED|check_floorplan)' build/$(1)/floorplan_check.log; exit $$status

floorplan-check: build/encap_lane/place.def build/tunnel_table/place.def $(TOP_BUILD)/place.def
	@$(call floorplan_check,encap_lane,flow/encap_lane/config.mk,)
	@$(call floorplan_check,tunnel_table,flow/tunnel_table/config.mk,)
	@$(call floorplan_check,capstan_encap,flow/capstan_encap/config.mk,$(filter %.lef,$(TOP_VIEW_FILES)))

# Each fault of tests/cases/floorplan_faults.tcl must fail the check.
floorplan-faults: build/encap_lane/place.def $(TOP_BUILD)/place.def
	tests/cases/floorplan_faults.sh

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/place.def
	signoff run signoff/capstan_encap.toml --early $< --out $(TOP_BUILD)/signoff_early -j $(THREADS)

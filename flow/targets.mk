# TARGET CHECKS
# Each level's layout is held to the targets that sign-off doesn't measure:
# utilization, channels and keep-out from the floorplan check on the same
# layout, SLVT and hold buffer shares and the static drop from
# scripts/check_targets.tcl. The partitions are checked routed. The top is
# checked at its last stage, the placement until it is routed.
TARGETS_TOP_STAGE ?= $(if $(wildcard build/capstan_encap/final.def),final,place)
TARGETS_TOP_LEFS = $(filter %.lef,$(TOP_VIEW_FILES))

.PHONY: targets targets-lane targets-table targets-top targets-faults flat-timing flat-timing-faults

# targets_check LEVEL,DEF,CONFIG,LEFS,DROP runs both checks on one layout. DROP
# is the prefix of the drop estimate's log and voltage files.
targets_check = CHECK_DEF=$(2) CHECK_CONFIG=$(3) CHECK_LEFS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) \
  openroad -no_init -exit scripts/check_floorplan.tcl > build/$(1)/targets_floorplan.log 2>&1; \
  $(call check_items,$@,$@) TARGETS_DEF=$(2) TARGETS_LEFS='$(4)' TARGETS_FLOORPLAN_LOG=build/$(1)/targets_floorplan.log \
  TARGETS_IR=$(5) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_targets.tcl > build/$(1)/targets.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|check_targets)' build/$(1)/targets.log; exit $$status

targets:
	@status=0; for level in lane table top; do $(MAKE) --no-print-directory targets-$$level || status=1; done; exit $$status

targets-lane: build/encap_lane/final.def
	@$(call targets_check,encap_lane,$<,flow/encap_lane/config.mk,,build/encap_lane/final_)

targets-table: build/tunnel_table/final.def
	@$(call targets_check,tunnel_table,$<,flow/tunnel_table/config.mk,,build/tunnel_table/final_)

targets-top: $(TOP_BUILD)/$(TARGETS_TOP_STAGE).def $(TOP_BUILD)/$(TARGETS_TOP_STAGE)_drop_ir.log
	@$(call targets_check,capstan_encap,$<,flow/capstan_encap/config.mk,$(TARGETS_TOP_LEFS),$(TOP_BUILD)/$(TARGETS_TOP_STAGE)_drop_)

# SUPPLY DROP OF THE TOP
# The partitions draw the power of their own routed estimates. The files are
# kept apart from the flow's own estimate of the stage (STAGE_ir.log), in which
# the partitions draw nothing.
$(TOP_BUILD)/%_drop_ir.log: $(TOP_BUILD)/%.def build/encap_lane/final.def build/tunnel_table/final.def scripts/top_drop.tcl
	LAYOUT_DB=$(TOP_BUILD)/$*.odb LAYOUT_SDC=constraints/capstan_encap.sdc \
	  LAYOUT_LIBS='$(call cell_libs,TT) $(TOP_VIEWS)/encap_lane_typical.lib $(TOP_VIEWS)/tunnel_table_typical.lib' \
	  LAYOUT_REPORTS=$(TOP_BUILD)/$*_drop_ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARTITION_LOGS='encap_lane build/encap_lane/final_ir.log tunnel_table build/tunnel_table/final_ir.log' \
	  $(call layout_script,scripts/top_drop.tcl,$@) || { mv $@ $@.failed; exit 1; }
	@grep -h "Percentage drop" $@

# Each fault of tests/cases/targets_faults.sh must fail its target.
targets-faults: build/encap_lane/final.def $(TOP_BUILD)/place.def $(TOP_BUILD)/place_drop_ir.log
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_LEFS='$(TARGETS_TOP_LEFS)' tests/cases/targets_faults.sh

# FLAT TIMING
# The top's netlist with the partitions' routed netlists linked in, their
# extracted parasitics read into every copy, one corner and one mode a session.
# A placed top brings a netlist and estimated parasitics of its own.
FLAT_BUILD := build/flat
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_TOP_STAGE ?= $(TARGETS_TOP_STAGE)
FLAT_TOP_NETLIST ?= $(if $(filter place,$(FLAT_TOP_STAGE)),$(FLAT_BUILD)/capstan_encap_place.v,$(TOP_BUILD)/$(FLAT_TOP_STAGE).v)
FLAT_TOP_SPEF ?= $(if $(filter place,$(FLAT_TOP_STAGE)),$(FLAT_BUILD)/capstan_encap_place.spef,$(TOP_BUILD)/$(FLAT_TOP_STAGE)_signoff.spef)
FLAT_LANE_SPEF ?= build/encap_lane/final_signoff.spef
FLAT_TABLE_SPEF ?= build/tunnel_table/final_signoff.spef

# Routed levels are read as sign-off extracts them, in OpenROAD
# (flow/scripts/signoff_parasitics.tcl). With the router's own extraction
# flat setup read -21.0 ps on top-162, where sign-off read -2.3 ps.
build/%_signoff.spef: build/%.def flow/scripts/signoff_parasitics.tcl scripts/kit_lefs.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_LEFS='$(if $(filter $(TOP_BUILD)/%,$<),$(TARGETS_TOP_LEFS))' PROJECT_HOME=$(CURDIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/scripts/signoff_parasitics.tcl > $(@:.spef=_spef.log) 2>&1 || { rm -f $@; exit 1; }
FLAT_RUNS := func_SS shift_SS func_FF shift_FF

$(FLAT_BUILD)/capstan_encap_place.v $(FLAT_BUILD)/capstan_encap_place.spef &: $(TOP_BUILD)/place.def scripts/flat_netlist.tcl
	@mkdir -p $(FLAT_BUILD)
	FLAT_DB=$(TOP_BUILD)/place.odb FLAT_NETLIST=$(FLAT_BUILD)/capstan_encap_place.v FLAT_SPEF=$(FLAT_BUILD)/capstan_encap_place.spef \
	  FLAT_LIBS='$(call cell_libs,SS) $(TOP_VIEWS)/encap_lane_slow.lib $(TOP_VIEWS)/tunnel_table_slow.lib' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,scripts/flat_netlist.tcl,$(FLAT_BUILD)/capstan_encap_place.log)

# flat_session MODE,CORNER,OUT times one mode at one corner into OUT, and
# writes its items into FLAT_ITEMS when that is set.
flat_session = $(if $(FLAT_ITEMS),CHECK_ITEMS=$(FLAT_ITEMS)/$(1)_$(2).tsv) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call cell_libs,$(2))' FLAT_SDC=constraints/capstan_encap.sdc \
  FLAT_OUT=$(3) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=build/encap_lane/final.v FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_TABLE_NETLIST=build/tunnel_table/final.v FLAT_TABLE_SPEF=$(FLAT_TABLE_SPEF) \
  $(call layout_script,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log)

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $(FLAT_TABLE_SPEF) build/encap_lane/final.def build/tunnel_table/final.def
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(MAKE) --no-print-directory flat-session FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ITEMS=$(CHECK_ITEMS)/flat-timing || status=1; \
	  grep -E '^(PASS|FAIL|flat_timing)' $(FLAT_OUT)/$$run.log || { echo "FAIL  $$run: no result in $(FLAT_OUT)/$$run.log"; status=1; }; \
	done; exit $$status

.PHONY: flat-session
flat-session:
	@mkdir -p $(FLAT_OUT)
	@$(call flat_session,$(FLAT_MODE),$(FLAT_CORNER),$(FLAT_OUT))

# Each fault of tests/cases/flat_faults.sh must fail flat timing.
flat-timing-faults: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $(FLAT_TABLE_SPEF) build/encap_lane/final.def build/tunnel_table/final.def
	FLAT_FAULTS=$(FLAT_BUILD)/faults FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) tests/cases/flat_faults.sh

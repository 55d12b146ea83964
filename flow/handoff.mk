# HAND-OFF VIEWS
# The views that chip integration takes, written from the routed top and its
# partitions into build/handoff/, and checked against the layout, the RTL and
# flat timing.
HANDOFF := build/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := capstan_encap encap_lane tunnel_table
HANDOFF_VIEW_CORNER_SS := slow
HANDOFF_VIEW_CORNER_TT := typical
HANDOFF_VIEW_CORNER_FF := fast
HANDOFF_KEEPOUT := $(shell sed -n 's/^export TOP_KEEPOUT *= *//p' flow/capstan_encap/config.mk)
HANDOFF_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS := M8 M9

HANDOFF_LAYOUTS := $(TOP_BUILD)/final.def build/encap_lane/final.def build/tunnel_table/final.def
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/capstan_encap_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/capstan_encap_$(mode)_$(corner).sdc))
HANDOFF_COPIES := $(HANDOFF)/capstan_encap.gds $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level).spef)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/capstan_encap.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# handoff_libs CORNER lists the cell views and the partitions' views of a corner.
handoff_libs = $(call cell_libs,$(1)) $(TOP_VIEWS)/encap_lane_$(HANDOFF_VIEW_CORNER_$(1)).lib \
  $(TOP_VIEWS)/tunnel_table_$(HANDOFF_VIEW_CORNER_$(1)).lib

.PHONY: handoff handoff-views handoff-check handoff-gds-check handoff-lef-check handoff-ports-check handoff-timing-check handoff-faults
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check HANDOFF_ITEMS=$(CHECK_ITEMS)/handoff

handoff-views: $(HANDOFF_VIEWS)

# GDS, NETLISTS AND PARASITICS
# The top's GDS already holds the partitions' own. The kit has one set of
# extraction rules, so each level has one SPEF for every corner.
$(HANDOFF_COPIES) &: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/capstan_encap.gds
	$(foreach level,$(HANDOFF_LEVELS),cp build/$(level)/final.v $(HANDOFF)/$(level).v && \
	  cp build/$(level)/final.spef $(HANDOFF)/$(level).spef &&) true

# ABSTRACT
$(HANDOFF)/capstan_encap.lef: $(TOP_BUILD)/final.def flow/scripts/handoff_lef.tcl flow/capstan_encap/config.mk
	@mkdir -p $(HANDOFF)
	HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_LEF=$@ HANDOFF_KEEPOUT=$(HANDOFF_KEEPOUT) \
	  HANDOFF_OBS_LAYERS='$(HANDOFF_OBS_LAYERS)' HANDOFF_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS)' \
	  $(call layout_script,flow/scripts/handoff_lef.tcl,$(HANDOFF)/capstan_encap_lef.log)

# TIMING MODELS
# One session a corner, from the functional hand-off constraints less their
# port drivers.
HANDOFF_PARTITION_SPEFS := $(foreach lane,0 1 2 3,u_lane$(lane) $(HANDOFF)/encap_lane.spef) u_table $(HANDOFF)/tunnel_table.spef
HANDOFF_NETLISTS := $(foreach level,encap_lane tunnel_table capstan_encap,$(HANDOFF)/$(level).v)

$(HANDOFF)/capstan_encap_%.lib: $(HANDOFF)/capstan_encap_func_%.sdc $(HANDOFF_COPIES) flow/scripts/handoff_model.tcl
	sed '/^set_driving_cell/d' $< > $(HANDOFF)/capstan_encap_$*_model.sdc
	HANDOFF_LIBS='$(call cell_libs,$*)' HANDOFF_NETLISTS='$(HANDOFF_NETLISTS)' HANDOFF_SPEF=$(HANDOFF)/capstan_encap.spef \
	  HANDOFF_PARTITION_SPEFS='$(HANDOFF_PARTITION_SPEFS)' HANDOFF_MODEL_SDC=$(HANDOFF)/capstan_encap_$*_model.sdc HANDOFF_LIB=$@ \
	  $(call layout_script,flow/scripts/handoff_model.tcl,$(HANDOFF)/capstan_encap_$*_lib.log)

# CONSTRAINTS
# handoff_sdc MODE,CORNER writes one mode's constraints at one corner.
define handoff_sdc
$(HANDOFF)/capstan_encap_$(1)_$(2).sdc: $(TOP_BUILD)/final.def flow/scripts/handoff_sdc.tcl constraints/capstan_encap.sdc $(TOP_VIEW_FILES)
	@mkdir -p $(HANDOFF)
	HANDOFF_LIBS='$$(call handoff_libs,$(2))' HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_SPEF=$(TOP_BUILD)/final.spef \
	  HANDOFF_SDC=constraints/capstan_encap.sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT_SDC=$$@ \
	  $$(call layout_script,flow/scripts/handoff_sdc.tcl,$(HANDOFF)/capstan_encap_$(1)_$(2)_sdc.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# CHECKS
# Every check runs, and the target fails if any of them failed or could not run.
# With HANDOFF_ITEMS set, each writes its judged items there.
handoff_items = $(if $(HANDOFF_ITEMS),CHECK_ITEMS=$(HANDOFF_ITEMS)/$(1).tsv)

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; for check in gds lef ports timing; do \
	  $(MAKE) --no-print-directory handoff-$$check-check || { echo "handoff-$$check-check: FAIL"; status=1; }; \
	done; exit $$status

HANDOFF_DIE := $(shell sed -n 's/^export DIE_AREA *= *0 0 \([0-9.]*\) \([0-9.]*\)$$/\1,\2/p' flow/capstan_encap/config.mk)
HANDOFF_SIGNAL_LAYERS := M2 M3 M4 M5 M6 M7
HANDOFF_PARTITION_LEFS := $(TOP_VIEWS)/encap_lane.lef $(TOP_VIEWS)/tunnel_table.lef
HANDOFF_GDS ?= $(HANDOFF)/capstan_encap.gds
HANDOFF_LEF ?= $(HANDOFF)/capstan_encap.lef
HANDOFF_NETLIST_DIR ?= $(HANDOFF)
HANDOFF_LIB_DIR ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK)

handoff-gds-check: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@$(call handoff_items,gds) python3 scripts/check_handoff_gds.py $(HANDOFF_GDS) --top capstan_encap --die $(HANDOFF_DIE) \
	  --cells $(HANDOFF_CELLS_capstan_encap) --empty fakeram_256x128 > $(HANDOFF_CHECK_OUT)/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK_OUT)/gds.log; exit $$status

handoff-lef-check: $(HANDOFF_LEF) $(TOP_BUILD)/final.def
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@$(call handoff_items,lef) CHECK_LEF=$(HANDOFF_LEF) CHECK_DEF=$(TOP_BUILD)/final.def CHECK_BLOCK_LEFS='$(HANDOFF_PARTITION_LEFS)' \
	  CHECK_KEEPOUT=$(HANDOFF_KEEPOUT) CHECK_PIN_LAYERS='$(HANDOFF_SIGNAL_LAYERS)' CHECK_OBS_LAYERS='$(HANDOFF_OBS_LAYERS)' \
	  CHECK_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_handoff_lef.tcl > $(HANDOFF_CHECK_OUT)/lef.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_handoff_lef)' $(HANDOFF_CHECK_OUT)/lef.log; exit $$status

# The RTL's ports as synthesis reads them, with the kit's clock gate and SRAM
# as black boxes.
HANDOFF_RTL := rtl/encap_pkg.sv $(filter-out rtl/encap_pkg.sv,$(sort $(wildcard rtl/*.sv)))
$(HANDOFF_CHECK)/rtl_ports.stamp: $(HANDOFF_RTL)
	@mkdir -p $(HANDOFF_CHECK)
	yosys -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib; \
	  read_slang $(HANDOFF_RTL) $(foreach level,$(HANDOFF_LEVELS),--top $(level)); \
	  $(foreach level,$(HANDOFF_LEVELS),tee -q -o $(HANDOFF_CHECK)/$(level)_rtl_ports.txt portlist $(level);)" \
	  > $(HANDOFF_CHECK)/rtl_ports.log 2>&1
	@touch $@

HANDOFF_CELLS_capstan_encap := encap_lane=4,tunnel_table=1
HANDOFF_CELLS_encap_lane := fakeram_256x128=6
HANDOFF_CELLS_tunnel_table := fakeram_256x128=16

handoff-ports-check: $(HANDOFF_CHECK)/rtl_ports.stamp $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_NETLIST_DIR)/$(level).v)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(call handoff_items,ports_$(level)) python3 scripts/check_handoff_ports.py \
	  --rtl-ports $(HANDOFF_CHECK)/$(level)_rtl_ports.txt --netlist $(HANDOFF_NETLIST_DIR)/$(level).v \
	  --cells $(HANDOFF_CELLS_$(level)) || status=1;) exit $$status

# Model and flat timing of a port agree within this, in ps: the model keeps one
# table a port, whose interpolation moved slacks by up to 4.3 ps (rst_n at TT,
# top-31).
HANDOFF_TIMING_TOLERANCE := 5

# handoff_slack SIDE,CORNER,OUT times every port at one corner under the
# hand-off constraints, flat or on the model.
handoff_slack = SLACK_SIDE=$(1) SLACK_SDC=$(HANDOFF)/capstan_encap_func_$(2).sdc SLACK_OUT=$(3) \
  SLACK_LIBS='$(if $(filter model,$(1)),$(HANDOFF_LIB_DIR)/capstan_encap_$(2).lib) $(call cell_libs,$(2))' \
  SLACK_NETLISTS='$(HANDOFF_NETLISTS)' \
  SLACK_TOP_SPEF=$(HANDOFF)/capstan_encap.spef SLACK_PARTITION_SPEFS='$(HANDOFF_PARTITION_SPEFS)' \
  $(call layout_script,scripts/handoff_port_slack.tcl,$(3).log)

handoff-timing-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_CHECK_OUT)/timing_$$corner.log; \
	  $(MAKE) --no-print-directory handoff-slack HANDOFF_SIDE=flat HANDOFF_CORNER=$$corner && \
	  $(MAKE) --no-print-directory handoff-slack HANDOFF_SIDE=model HANDOFF_CORNER=$$corner && \
	  $(call handoff_items,timing_$$corner) python3 scripts/check_handoff_timing.py --corner $$corner --flat $(HANDOFF_CHECK_OUT)/flat_$$corner.txt \
	    --model $(HANDOFF_CHECK_OUT)/model_$$corner.txt --tolerance $(HANDOFF_TIMING_TOLERANCE) \
	    > $(HANDOFF_CHECK_OUT)/timing_$$corner.log 2>&1 \
	  || { echo "FAIL  timing/$$corner: see $(HANDOFF_CHECK_OUT)"; status=1; }; \
	  cat $(HANDOFF_CHECK_OUT)/timing_$$corner.log 2>/dev/null; \
	done; exit $$status

.PHONY: handoff-slack
handoff-slack:
	@$(call handoff_slack,$(HANDOFF_SIDE),$(HANDOFF_CORNER),$(HANDOFF_CHECK_OUT)/$(HANDOFF_SIDE)_$(HANDOFF_CORNER).txt) || \
	  { grep -h "handoff_port_slack" $(HANDOFF_CHECK_OUT)/$(HANDOFF_SIDE)_$(HANDOFF_CORNER).txt.log; exit 1; }

# Each bad view that tests/cases/handoff_faults.sh writes must fail its check.
handoff-faults: $(HANDOFF_VIEWS)
	tests/cases/handoff_faults.sh

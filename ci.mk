# CONTINUOUS INTEGRATION
# Every landing runs the function checks of each level, the flow at full size
# as far as it goes, the early constraint checks on each placed layout, the
# floorplan check, the legality gate of each level's last stage and the
# project's own verification.

CI_OUT := build/ci
CI_LEVELS := encap_lane tunnel_table capstan_encap

# Last stage that the flow reaches at each level, and whether it is routed.
CI_LAST_encap_lane := final
CI_LAST_tunnel_table := final
CI_LAST_capstan_encap := final
CI_ROUTED_encap_lane := 1
CI_ROUTED_tunnel_table := 1
CI_ROUTED_capstan_encap := 1

.PHONY: ci ci-function ci-flow ci-early ci-gate
ci: ci-function ci-flow ci-early ci-gate ci-own

# FUNCTION
ci-function: $(foreach level,$(CI_LEVELS),ci-function-$(level))

ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$*.function

# FLOW
ci-flow:
	$(MAKE) --no-print-directory lane table
	$(MAKE) --no-print-directory top

# EARLY CONSTRAINT CHECKS
ci-early: $(foreach level,$(CI_LEVELS),ci-early-$(level))

ci-early-%: ci-flow
	signoff run signoff/$*.toml --early build/$*/place.def --out $(CI_OUT)/$*.early

# LEGALITY GATE
ci-gate: $(foreach level,$(CI_LEVELS),ci-gate-$(level))

# gate_report LEVEL writes the figures of a level's last stage.
gate_report = mkdir -p $(CI_OUT) && LAYOUT_DB=build/$(1)/$(CI_LAST_$(1)).odb LAYOUT_GATE=$(CI_OUT)/$(1).gate \
  $(call layout_script,flow/scripts/report_gate.tcl,$(CI_OUT)/$(1).gate.log)

ci-gate-%: ci-flow
	$(call gate_report,$*)
	python3 scripts/flow_gate.py $* --gate $(CI_OUT)/$*.gate \
	  --summary build/$*/summary_$(CI_LAST_$*).rpt $(if $(CI_ROUTED_$*),--routed --drc build/$*/eco_drc.rpt)

# OWN CHECKS
# Each check writes the items that it judged into CHECK_ITEMS/CHECK/, one file
# a part, and scripts/ci_own.py compares every failed item with the rows of
# signoff/pending keyed CHECK:ITEM. A part that writes no items fails.
CI_OWN_CHECKS := floorplan-check four-state equiv-lane equiv-table equiv-top \
  targets-lane targets-table targets-top flat-timing clock-report handoff \
  scan-shift-lane scan-shift-table scan-shift-top
CI_PARTS_floorplan-check = encap_lane tunnel_table capstan_encap
CI_PARTS_flat-timing = $(FLAT_RUNS)
CI_PARTS_handoff = gds lef $(addprefix ports_,$(HANDOFF_LEVELS)) $(addprefix timing_,$(HANDOFF_CORNERS))
CI_OWN_TIMEOUT := 7200

ci-own: $(foreach check,$(CI_OWN_CHECKS),ci-own-$(check))

ci-own-%: ci-flow
	python3 scripts/ci_own.py $* --items $(CHECK_ITEMS)/$* --parts '$(CI_PARTS_$*)' --timeout $(CI_OWN_TIMEOUT) -- \
	  $(MAKE) --no-print-directory $*

# FAULT CASES
# The gate and the comparison with the pending rows on faulty reports, results
# and rows. Each case must end as its script says.
.PHONY: flow-gate-fault ci-own-faults
flow-gate-fault:
	$(call gate_report,encap_lane)
	$(call gate_report,capstan_encap)
	tests/cases/flow_gate_faults.sh

ci-own-faults:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/ci_own_faults.sh

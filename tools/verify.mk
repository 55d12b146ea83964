# VERIFICATION
# Outputs go to VERIFY_BUILD, one folder a check. No target here builds the
# layout: each check takes what the flow last wrote and fails without it.
VERIFY_BUILD ?= build/verify_dev
VERIFY_THREADS ?= 3
# flow order, the last present stage is checked
VERIFY_STAGES ?= floorplan place cts grt route final
EQUIV_BUDGET ?= 300

verify = python3 tools/verify.py --platform $(PLATFORM_DIR) --threads $(VERIFY_THREADS)
equiv = $(verify) equiv --level $(1) --out $(VERIFY_BUILD)/equiv_$(1) --layout $(OPENROAD_EXE) \
  --stages '$(VERIFY_STAGES)' --flavours '$(VT)' --budget $(EQUIV_BUDGET)
scan_shift = $(verify) scan-shift --level $(1) --out $(VERIFY_BUILD)/scan_$(1) --layout $(OPENROAD_EXE) \
  --stages '$(VERIFY_STAGES)'

.PHONY: verify four-state four-state-fault equiv-lane equiv-table equiv-top equiv-fault
.PHONY: scan-shift-lane scan-shift-table scan-shift-top scan-shift-fault

verify: four-state equiv-lane equiv-table equiv-top scan-shift-lane scan-shift-table scan-shift-top

# FOUR-STATE SIMULATION
four-state:
	$(call check_items,$@,$@) $(verify) four-state --out $(VERIFY_BUILD)/four_state

four-state-fault:
	$(verify) four-state --out $(VERIFY_BUILD)/four_state_fault --fault tests/faults/lane_credits_unreset.patch

# EQUIVALENCE
equiv-lane:
	$(call check_items,$@,$@) $(call equiv,encap_lane)

equiv-table:
	$(call check_items,$@,$@) $(call equiv,tunnel_table)

equiv-top:
	$(call check_items,$@,$@) $(call equiv,capstan_encap)

# The table's netlist with one gate of another function must fail.
equiv-fault:
	$(verify) equiv --level tunnel_table --out $(VERIFY_BUILD)/equiv_fault --layout $(OPENROAD_EXE) \
	  --stages '$(VERIFY_STAGES)' --flavours '$(VT)' --budget $(EQUIV_BUDGET) --fault-gate 100

# SCAN SHIFT SIMULATION
scan-shift-lane:
	$(call check_items,$@,$@) $(call scan_shift,encap_lane)

scan-shift-table:
	$(call check_items,$@,$@) $(call scan_shift,tunnel_table)

scan-shift-top:
	$(call check_items,$@,$@) $(call scan_shift,capstan_encap)

# The table's netlist with the middle link of one chain left open must fail.
scan-shift-fault:
	$(verify) scan-shift --level tunnel_table --out $(VERIFY_BUILD)/scan_fault --layout $(OPENROAD_EXE) \
	  --stages '$(VERIFY_STAGES)' --cut

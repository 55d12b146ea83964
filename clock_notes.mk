# CLOCK AND HOLD NOTES
# doc/clock_and_hold.rst is written from the clock report at SS, TT and FF,
# flat timing in both modes at SS and FF, and the trunk's branches on the
# top's final database. NOTES_RUN names the run of the layouts, for example
# make clock-notes NOTES_RUN=top-40. A timing miss is written into the notes;
# an input that can't be read stops the target.
NOTES_OUT := build/clock_notes
NOTES_DOC := doc/clock_and_hold.rst
NOTES_CORNERS := SS TT FF

.PHONY: clock-notes clock-notes-run clock-notes-figures clock-notes-faults

# notes_clock CORNER runs the clock report at one corner, judged against the
# limits at SS only.
notes_clock = CLOCK_LIBS='$(call cell_libs,$(1))' CLOCK_TOP=capstan_encap CLOCK_PORT=clk CLOCK_ROOT_PATTERN='clock_root_*' \
  CLOCK_CORNER=$(1) CLOCK_MODE=func CLOCK_NETLISTS='build/encap_lane/views/encap_lane.v build/tunnel_table/views/tunnel_table.v $(TOP_BUILD)/final.v' \
  CLOCK_TOP_SPEF=$(TOP_BUILD)/final.spef CLOCK_PARTITION_SPEFS='$(CLOCK_PARTITION_SPEFS)' CLOCK_SDC=constraints/capstan_encap.sdc \
  CLOCK_LIMITS='$(if $(filter SS,$(1)),$(CLOCK_LIMITS))' CLOCK_REPORT=$(NOTES_OUT)/clock_$(1).txt CLOCK_FIGURES=$(NOTES_OUT)/clock_$(1).tsv \
  $(call layout_script,scripts/clock_report.tcl,$(NOTES_OUT)/clock_$(1).log)

# Flat timing exits with 1 on a miss and 2 on an input it can't read.
notes_flat = { $(call flat_session,$(1),$(2),$(NOTES_OUT)/flat) || [ $$? -eq 1 ]; }

clock-notes: clock-notes-run clock-notes-figures
	python3 scripts/clock_notes.py --run $(NOTES_RUN) --commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!$(NOTES_DOC)' || echo +) \
	  $(NOTES_INPUTS) --out $(NOTES_DOC)

NOTES_INPUTS = --clock $(foreach corner,$(NOTES_CORNERS),$(NOTES_OUT)/clock_$(corner).tsv) \
  --flat $(foreach run,$(FLAT_RUNS),$(NOTES_OUT)/flat/figures_$(run).tsv) --branches $(NOTES_OUT)/branches.tsv

clock-notes-run:
	@test -n "$(NOTES_RUN)" || { echo "clock-notes: name the run of the layouts, as in NOTES_RUN=top-40"; exit 1; }

clock-notes-figures: $(TOP_BUILD)/final.def build/encap_lane/final.def build/tunnel_table/final.def
	@mkdir -p $(NOTES_OUT)/flat
	@rm -f $(NOTES_OUT)/*.tsv $(NOTES_OUT)/flat/*.tsv
	@echo "clock-notes: clock report at $(NOTES_CORNERS), logs in $(NOTES_OUT)"
	@$(foreach corner,$(NOTES_CORNERS),$(call notes_clock,$(corner)) || true;)
	@echo "clock-notes: flat timing $(FLAT_RUNS), logs in $(NOTES_OUT)/flat"
	@$(foreach run,$(FLAT_RUNS),$(call notes_flat,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run)))) &&) true
	@echo "clock-notes: trunk branches on $(TOP_BUILD)/final.odb"
	@BRANCH_DB=$(TOP_BUILD)/final.odb BRANCH_FIGURES=$(NOTES_OUT)/branches.tsv BRANCH_PORT=clk BRANCH_POINT='clock_trunk_centre clock_table_root' \
	  BRANCH_PATTERNS='clock_trunk_* clock_table_* clock_branch_* clock_tap_*' $(call layout_script,scripts/clock_branches.tcl,$(NOTES_OUT)/branches.log)

# Each faulty figures file that tests/cases/clock_notes_faults.sh writes must
# stop the notes.
clock-notes-faults: clock-notes-figures
	tests/cases/clock_notes_faults.sh $(NOTES_OUT) $(NOTES_INPUTS)

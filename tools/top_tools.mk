# SYNTHESIS OF THE TOP
# synthesize_top RTL,SDC,OUT,VT,BLOCKS runs tools/top_synth.tcl, which reads
# the partitions' views (BLOCKS, pairs of Liberty and LEF) ahead of the cells.
synthesize_top = SYNTH_TOP=capstan_encap SYNTH_RTL='$(1)' SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_VT='$(4)' \
  SYNTH_BLOCKS='$(5)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/top_synth.tcl > $(3)/synth.log 2>&1

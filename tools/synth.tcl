set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the time unit (ps), so the SRAM view, in ns, comes last.
foreach vt $::env(SYNTH_VT) {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} {
    set tag SL
  }
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeram_256x128.lef

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in after the
# floorplan, and the weak xp cells are barred as the flow bars them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*}

# REGISTERS
# Every register of the RTL stays, so that sign-off's checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
report_results > $out/results.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $out/$top.v

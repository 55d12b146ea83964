# TIMING VIEW OF ONE CORNER
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach flavour $::env(VT) {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_DB)

# The view is written from the partition's own constraints less its port
# drivers, because the timing model would count the driver of the clock port
# into every arc.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set kept [open $::env(VIEW_OUT_SDC) w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $kept $line
  }
}
close $kept
set ::clock_tree_built 1
read_sdc $::env(VIEW_OUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

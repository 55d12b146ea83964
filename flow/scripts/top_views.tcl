read_db $::env(VIEW_DB)
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}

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
read_sdc $::env(VIEW_OUT_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

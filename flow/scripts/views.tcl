# TIMING VIEW OF ONE CORNER
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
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

# SUPPLY DROP OF THE TOP
# Static drop of the top's layout at TT with the activity of the partitions'
# own estimate (flow/scripts/ir_estimate.tcl). Each partition draws the total
# power that its own estimate reported, through its M6 pins. The chip's grid
# above M9 is taken as the analysis' default bump array (140 um pitch, one
# bump in three on each net) until the integration notes give the pitch.
foreach name {LAYOUT_DB LAYOUT_SDC LAYOUT_LIBS LAYOUT_REPORTS PARTITION_LOGS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_drop: $name is not set"
    exit 2
  }
}
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, without which the grid can't be
# solved.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {rst_n scan_en scan_in*}] -activity 0
report_power

# PARTITIONS
set partition_power {}
foreach {master log} $::env(PARTITION_LOGS) {
  set power ""
  if {[file readable $log]} {
    set channel [open $log]
    regexp -line {^Total power\s*:\s*([0-9.eE+-]+)\s*W} [read $channel] -> power
    close $channel
  }
  if {$power eq ""} {
    puts "top_drop: no total power in $log"
    exit 2
  }
  dict set partition_power $master $power
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_power $master]
    puts "top_drop: [$inst getName] draws [dict get $partition_power $master] W"
  }
}

set_pdnsim_source_settings -bump_dx 140 -bump_dy 140 -bump_size 70 -bump_interval 3
analyze_power_grid -net VDD -source_type BUMPS -voltage_file $::env(LAYOUT_REPORTS)ir_vdd.csv
analyze_power_grid -net VSS -source_type BUMPS -voltage_file $::env(LAYOUT_REPORTS)ir_vss.csv

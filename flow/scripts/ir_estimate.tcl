# SUPPLY DROP ESTIMATE
# Static drop of the placed layout at TT, with the data inputs toggling in one
# cycle of ten, scan and reset held, configuration writes rare and each SRAM at
# 6 mW, fed at the M6 straps as the top feeds them. Sign-off judges the drop
# with the workload's activity instead.
set platform $::env(PLATFORM_DIR)
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_SUPPLY_RC)]} {
  source $::env(LAYOUT_SUPPLY_RC)
}
estimate_parasitics -placement

set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {rst_n scan_en scan_in*}] -activity 0
set_power_activity -input_ports [get_ports cfg_*] -activity 0.01
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.006
  }
}
report_power
analyze_power_grid -net VDD -fed_at_ports -voltage_file $::env(LAYOUT_REPORTS)ir_vdd.csv
analyze_power_grid -net VSS -fed_at_ports -voltage_file $::env(LAYOUT_REPORTS)ir_vss.csv

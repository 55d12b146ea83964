# The top's netlist and parasitics for flat timing, from a placed database
# whose wires are estimated. A routed top gives its own netlist and SPEF.
foreach name {FLAT_DB FLAT_NETLIST FLAT_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_netlist: $name is not set"
    exit 2
  }
}
if {![file readable $::env(FLAT_DB)]} {
  puts "flat_netlist: cannot read $::env(FLAT_DB)"
  exit 2
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_db $::env(FLAT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)

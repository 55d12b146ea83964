# NETLISTS AND PARASITICS
# The partitions come as routed netlists with their own SPEF (flat) or as
# their timing views (the top alone). Each SPEF is paired with the instances
# that it is read into, "-" for the top.
foreach library $::env(REFERENCE_LIBS) {
  read_liberty $library
}
foreach netlist $::env(REFERENCE_NETLISTS) {
  read_verilog $netlist
}
link_design capstan_encap

foreach {spef instances} $::env(REFERENCE_SPEFS) {
  if {$instances eq "-"} {
    read_spef $spef
    continue
  }
  foreach instance [get_cells $instances] {
    read_spef -path [get_full_name $instance] $spef
  }
}

# REFERENCE REGISTER
# The functional mode's SDC, read as sign-off and flat timing read it, names
# the register that the port budgets count from.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

set words [at_mean_arrival clk]
set at [lsearch $words -reference_pin]
if {$at < 0} {
  error "port_reference: the SDC took no reference register"
}
set pin [lindex $words [expr {$at + 1}]]
set early [get_property $pin arrival_min_rise]
set late [get_property $pin arrival_max_rise]
puts [format "REFERENCE %s %.2f %.2f" [get_full_name $pin] $early $late]

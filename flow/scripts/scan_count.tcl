# Chain count of the level, as the RTL package gives it.
proc planned_scan_chains {} {
  set file [open $::env(PROJECT_HOME)/rtl/encap_pkg.sv]
  set text [read $file]
  close $file
  set name $::env(SCAN_CHAIN_PARAMETER)
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> count]} {
    error "no $name in rtl/encap_pkg.sv"
  }
  return $count
}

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

# A level with partitions owns the first chains of its scan ports, and the
# rest pass through to the partitions' own chains. Each port that the level
# keeps must reach no partition pin.
proc own_scan_ports {block inputs outputs planned} {
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      incr partitions
    }
  }
  if {$partitions == 0 || [llength $inputs] <= $planned} {
    return [list $inputs $outputs]
  }
  set inputs [lrange $inputs 0 [expr {$planned - 1}]]
  set outputs [lrange $outputs 0 [expr {$planned - 1}]]
  foreach name [concat $inputs $outputs] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "own_scan_ports: $name reaches [[$iterm getInst] getName], a partition"
      }
    }
  }
  return [list $inputs $outputs]
}

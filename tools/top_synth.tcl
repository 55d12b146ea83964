# PARTITIONS
# The partitions' views are in ps, so reading them ahead of the cells keeps the
# time unit, and their modules stay boxes because their RTL is not read.
foreach {liberty lef} $::env(SYNTH_BLOCKS) {
  read_liberty $liberty
  read_lef $lef
}

source [file join [file dirname [info script]] synth.tcl]

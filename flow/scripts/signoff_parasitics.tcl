# PARASITICS AS SIGN-OFF EXTRACTS THEM
# Run in OpenROAD on the DEF of a routed level. The router's own extraction
# read the top's long wires 10 to 20% lighter than sign-off's (the trunk's
# branches 12.4 against 14.9 fF in top-150), which left the decoder's
# requests into the reply stage 11 ps later in sign-off than in the flow.
source $::env(PROJECT_HOME)/scripts/kit_lefs.tcl
foreach lef [concat [kit_lefs $::env(PLATFORM_DIR)] $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts none. They take the kit's values, which
# the platform's wire settings hold in kilohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# laypnr's repair on extracted wires: it repairs setup and hold, routes the
# touched nets again, extracts again and takes back rounds that lose.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_options {}
if {[info exists ::env(ECO_HOLD_ARGS)] && $::env(ECO_HOLD_ARGS) ne ""} {
  set hold_options [list -hold_args $::env(ECO_HOLD_ARGS)]
}
repair_routed_timing -rounds 3 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 64]
extract_parasitics -ext_model_file $rules

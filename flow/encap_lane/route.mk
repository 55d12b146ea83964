# GLOBAL ROUTE
# Without -allow_congestion a route that ends with overflow stops the flow
# before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/report_grt.tcl

# FINISH
# The SRAM model has no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/report_final.tcl

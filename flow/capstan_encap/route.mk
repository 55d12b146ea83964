# GLOBAL ROUTE
# Without -allow_congestion a route that ends with overflow stops the flow
# before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/report_grt.tcl
# The repair after global routing is left to the routed repair. On the top it
# buffered 4,989 long wires with 29,619 cells, chains of BUFx2 along the write
# and table buses, and then added 24,460 hold cells: setup fell from -170 to
# -548 ps.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
# The partitions' GDS come in whole, with their SRAM cells left empty, since
# the SRAM model has no layout.
export ADDITIONAL_GDS = $(PROJECT_HOME)/build/encap_lane/views/encap_lane.gds \
  $(PROJECT_HOME)/build/tunnel_table/views/tunnel_table.gds
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/report_final.tcl

# CLOCK TREE
# SDC_FILE is unset in the tree step, and the constraints are read again
# there once the tree stands.
export LEVEL_SDC = $(PROJECT_HOME)/constraints/tunnel_table.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
include $(PROJECT_HOME)/flow/partition_cts.mk
# The table's tree keeps the RVT family. With LVT buffers its setup read
# -48.7 ps and its view asked a minimum period of 765 ps, against -40.3 ps
# and 719.5 ps with RVT and one delay buffer (hold -6.6 against +2.3 ps).
export CTS_BUF_LIST =

# REPAIR
# Hold is repaired at the slow and the fast corner with a margin for the
# difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# The hook lays the trunk from the clock pin to the five taps and hangs the
# top's registers on the lanes' taps. The tree builder then works below the
# taps only. SDC_FILE is unset in the tree step, and the constraints are read
# again there once the tree stands.
export LEVEL_SDC = $(PROJECT_HOME)/constraints/capstan_encap.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# Repeaters stand at most this far apart (um) along the trunk, and along the
# table's branch at most TOP_TABLE_STEP apart. With the lanes' pins on their
# branch ends and the table's branch at 150 um steps, the table's tap came
# 22.7 ps after the lanes' in run top-100.
export TOP_TRUNK_STEP = 150
export TOP_TABLE_STEP = 200
export TOP_TRUNK_REPEATER = INVx13_ASAP7_75t_L
export TOP_LANE_REPEATER = INVx13_ASAP7_75t_L
export TOP_TABLE_REPEATER = INVx13_ASAP7_75t_L
export TOP_TAP_BUFFER = BUFx24_ASAP7_75t_L
# Width (um) of the trunk's wires. At 0.288 um the taps came 60 to 75 ps
# later on the same repeaters.
export TOP_TRUNK_WIDTH = 0.16

# The top's clock gates, in the flavour of the tree's buffers.
export TOP_GATE_CELL = ICGx2_ASAP7_75t_L

# The trees below the roots take LVT buffers, like the partitions' trees.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# REGISTERS AT THE PARTITIONS' INSERTION
# After the tree, each root of the top's registers and each of its clock gates
# gets up to TOP_DELAY_STAGES delay buffers, until its registers' mean arrival
# at SS is that of the partitions' registers.
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_DELAY_STAGES = 12

# REPAIR
# Hold is repaired at the slow and the fast corner with a margin for the
# difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10

# A clock gate whose own tree is deeper than this (ps, SS, estimated wires)
# hangs on an early root.
export TOP_GATED_DEPTH_LIMIT = 180

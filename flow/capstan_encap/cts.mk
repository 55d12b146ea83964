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
# table's branch at most TOP_TABLE_STEP apart, its last leg TOP_TABLE_TAIL
# long. The table's branch leaves the climb through an inverter beside the
# centre, so three repeaters keep its count of inverters even.
export TOP_TRUNK_STEP = 150
export TOP_TABLE_STEP = 190
export TOP_TABLE_TAIL = 140
export TOP_TRUNK_REPEATER = INVx13_ASAP7_75t_SL
export TOP_LANE_REPEATER = INVx13_ASAP7_75t_SL
export TOP_TABLE_REPEATER = INVx13_ASAP7_75t_SL
export TOP_TAP_BUFFER = BUFx24_ASAP7_75t_SL
# Layers and width (um) of the trunk's wires. On M6 and M7 at 0.16 um
# sign-off's extraction read the trunk 46 to 65 ps slower than the flow's,
# and at 0.032 um the taps came at 292.1 to 341.5 ps.
export TOP_TRUNK_LAYERS = M8-M9
export TOP_TRUNK_WIDTH = 0.04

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

# CLOCK TREE
# The hook lays the trunk from the clock pin to the five taps and hangs the
# top's registers on the lanes' taps. The tree builder then works below the
# taps only. SDC_FILE is unset in the tree step, and the constraints are read
# again there once the tree stands.
export LEVEL_SDC = $(PROJECT_HOME)/constraints/capstan_encap.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# Repeaters stand at each corner of the trunk and at most this far apart (um)
# along it, and along the table's branch at most TOP_TABLE_STEP apart. A leg
# shorter than TOP_CORNER_LEG takes no repeater at its end.
export TOP_TRUNK_STEP = 150
export TOP_TABLE_STEP = 150
export TOP_CORNER_LEG = 20
export TOP_CENTRE_SHIFT = -15
export TOP_TRUNK_REPEATER = INVx13_ASAP7_75t_SL
export TOP_LANE_REPEATER = INVx13_ASAP7_75t_SL
export TOP_TABLE_REPEATER = INVx13_ASAP7_75t_SL
export TOP_TAP_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_TABLE_TAP = BUFx24_ASAP7_75t_SL
export TOP_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export TOP_RISER_REPEATER = INVx13_ASAP7_75t_L
# Layers and width (um) of the trunk's wires. Sign-off's extraction holds one
# width per layer, so the trunk keeps the least width of M6 and M7.
export TOP_TRUNK_LAYERS = M6-M7
export TOP_TRUNK_WIDTH = 0.032

# The top's clock gates, in the flavour of the tree's buffers.
export TOP_GATE_CELL = ICGx2_ASAP7_75t_L

# The trees below the roots take LVT buffers, like the partitions' trees.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# REGISTERS AT THE PARTITIONS' INSERTION
# After the tree, each root of the top's registers and each of its clock gates
# gets up to TOP_DELAY_STAGES delay buffers, until its registers' mean arrival
# at SS is that of the partitions' registers, less the lead of a unit whose
# registers take the top's inputs (TOP_INPUT_LEAD_SLOW in top.mk).
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# The input roots' chains take RVT buffers, which are 2.1 times as slow at SS
# as at FF against 1.7 for LVT, so that such a unit can stand ahead at FF and
# on time at SS. The ingress skids' gated units keep LVT: they hang on the
# early roots, and their chains are long enough that RVT carried them 1.58
# times as late at SS as at FF, against 1.45 for their aims (top-136).
export TOP_INPUT_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export TOP_DELAY_STAGES = 12

# REPAIR
# Hold is repaired at the slow and the fast corner with a margin for the
# difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10

# A clock gate whose own tree is deeper than this (ps, SS, estimated wires)
# hangs on an early root.
export TOP_GATED_DEPTH_LIMIT = 180

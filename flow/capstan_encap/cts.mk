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
export TOP_TABLE_TAP = BUFx12f_ASAP7_75t_SL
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
# at SS is that of the partitions' registers. A unit whose registers take the
# top's inputs aims ahead of that at FF (TOP_INPUT_LEAD in top.mk), and its
# chain takes the buffer whose ratio of SS to FF delay fits its two targets
# best: SLVT is about 1.6 times as slow at SS as at FF, LVT 1.8 and RVT 2.0.
# The south input roots stand a few stages down the table's branch and take
# chains of 12 to 20 buffers.
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_INPUT_DELAY_BUFFERS = BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
export TOP_DELAY_STAGES = 20

# REPAIR
# Hold is repaired at the slow and the fast corner with a margin for the
# difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10

# A clock gate whose own tree is deeper than this (ps, SS, estimated wires)
# hangs on an early root.
export TOP_GATED_DEPTH_LIMIT = 180

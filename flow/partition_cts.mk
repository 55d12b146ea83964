# TREE CELLS
# LVT buffers took the lane's tree from 365 to 282 ps of mean insertion at
# the slow corner, and its hold cells after the tree from 6.5 to 4.7% of the
# cell area.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# COMMON INSERTION
# Mean insertion (ps, SS) of every partition's registers below its clock pin.
# It is the lane's own tree, and the table's shallower tree gets a chain of
# buffers up to it (flow/scripts/clock_insertion.tcl).
export CLOCK_INSERTION_TARGET = 280
export CLOCK_INSERTION_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_INSERTION_STAGES = 12

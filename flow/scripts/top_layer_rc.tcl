source $::env(PLATFORM_DIR)/setRC.tcl

# UPPER LAYERS
# The platform prices M8 and M9 at nothing, and the estimates then read the
# clock trunk and every clock net that may climb there as gate delays alone.
# Resistance is the extraction rules' value at least width, capacitance what
# the flow's extraction gave the trunk there in top-106 (0.077 to 0.09 fF per
# um).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.085
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.08

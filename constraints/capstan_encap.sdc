# MODE
# Sign-off names the mode. Synthesis and layout run without a name, with the
# functional clock and budgets and scan_en left free, so that shift paths get
# hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "capstan_encap.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 740
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Held low in function and high in shift. It selects D or SI at every scan flop
# and holds the clock gates open while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# scan_en moves only between shift and capture, under the 5 ns shift clock, and
# sign-off holds it constant in both modes. In the flow's own mode six
# functional periods stand for that budget, so that the flow buffers scan_en
# for slew without chasing the 740 ps clock across the die.
if {$mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# PORT ELECTRICALS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT GROUPS
set north_inputs [get_ports {ing_valid[*] ing_data[*] ing_keep[*] ing_last[*] ing_meta[*]}]
set north_outputs [get_ports {ing_ready[*]}]
set south_inputs [get_ports {egr_ready[*]}]
set south_outputs [get_ports {egr_valid[*] egr_data[*] egr_keep[*] egr_last[*]}]
set west_inputs [get_ports {rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

# BUDGETS
# Shift gives every port half of its period. Function follows the edge budgets of the neighbours.
set half [expr {$period / 2.0}]
if {$mode eq "shift"} {
  set north_in $half
  set south_out $half
} else {
  set north_in 370
  set south_out 300
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH EDGE
set_input_delay {*}$outside -max $north_in $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $half $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SOUTH EDGE
set_input_delay {*}$outside -max $half $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_out $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# WEST EDGE
set_input_delay {*}$outside -max $half $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $half $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# SCAN PORTS
# The tester drives the scan inputs and reads the scan outputs only while the
# chains shift. In function the scan flops take D and the outputs carry the
# last flop of each chain to no reader, so neither is timed there. The flow's
# own mode keeps their hold checks for the shift paths' repair. The table's
# chains start and end 430 um from their pins, which 740 ps could not carry.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to $west_outputs
}
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to $west_outputs
}

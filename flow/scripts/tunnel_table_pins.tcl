source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set height [dbu_to_um [[[ord::get_db_block] getDieArea] yMax]]

# LOOKUP BUSES
# Lanes 0 to 2 come through the south strip and meet the lowest part of the
# west edge, and the last lane crosses its channel just above them.
set lanes [llength [get_ports {req_valid[*]}]]
set index_bits [expr {[llength [get_ports {req_index[*]}]] / $lanes}]
set action_bits [expr {[llength [get_ports {rsp_action[*]}]] / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [lane_bits req_valid $lane 1]
  lappend names {*}[lane_bits req_index $lane $index_bits]
  lappend names {*}[lane_bits rsp_valid $lane 1]
  lappend names {*}[lane_bits rsp_action $lane $action_bits]
  lappend names {*}[lane_bits rsp_status $lane 2]
  set from [expr {2 + 21 * $lane + ($lane == $lanes - 1 ? 4 : 0)}]
  place_pin_row $names west $from [expr {$from + 20}]
}

# CLOCK
place_pin_row clk west [expr {$height / 2 - 1}] [expr {$height / 2 + 1}]

# TABLE WRITES
place_pin_row [ports_in_order {cfg_wr_valid cfg_wr_raw cfg_wr_index* cfg_wr_word*}] west \
  [expr {$height / 2 + 20}] [expr {$height - 4}]

# RESET AND SCAN
place_pin_row [ports_in_order {rst_n scan_en scan_in*}] south 2 12
place_pin_row [ports_in_order scan_out*] south 14 24

source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set die [[ord::get_db_block] getDieArea]
set width [dbu_to_um [$die xMax]]
set height [dbu_to_um [$die yMax]]
set corner_end 12.0   ;# reset and scan pins stand west of this, on both edges

# Byte k of a stream: its eight data bits, then its keep bit.
proc stream_bytes {prefix} {
  set names {}
  for {set byte 0} {$byte < [llength [get_ports ${prefix}_keep*]]} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend names ${prefix}_data\[$bit\]
    }
    lappend names ${prefix}_keep\[$byte\]
  }
  return $names
}

# INGRESS
# Bytes in order from the west, then the metadata and the handshake above the
# header path on the east side.
set names [stream_bytes ing]
lappend names {*}[ports_in_order ing_meta*] ing_valid ing_last ing_ready
place_pin_row $names north $corner_end [expr {$width - 1}]

# EGRESS
set names [stream_bytes egr]
lappend names egr_valid egr_last egr_ready
place_pin_row $names south $corner_end [expr {$width - 1}]

# CLOCK
# The top's H-tree drops in the channel beside the lane to its mid-height.
place_pin_row clk west [expr {$height / 2 - 1}] [expr {$height / 2 + 1}]

# TABLE AND EVENTS
# Lower east edge, below the SRAM columns: lanes 0 to 2 drop into the south
# strip from here, and lane 3 crosses its channel to the table.
set names {}
lappend names {*}[ports_in_order {tbl_req_valid tbl_req_index*}]
lappend names {*}[ports_in_order {tbl_rsp_valid tbl_rsp_status* tbl_rsp_action*}]
lappend names cfg_hold tbl_drained evt_drop
place_pin_row $names east 4 [expr {$::env(LANE_SRAM_BOTTOM) - 4}]

# TEMPLATE WRITES
# Upper east edge, below the north strip where the top's broadcast bus runs.
place_pin_row [ports_in_order {cfg_wr_valid cfg_wr_addr* cfg_wr_data*}] east \
  [expr {$height - 40}] [expr {$height - 4}]

# RESET AND SCAN
# Near the west corner, where the top's west column meets both strips.
place_pin_row [ports_in_order {rst_n scan_en scan_in*}] north 1 [expr {$corner_end - 0.5}]
place_pin_row [ports_in_order scan_out*] south 1 [expr {$corner_end - 0.5}]

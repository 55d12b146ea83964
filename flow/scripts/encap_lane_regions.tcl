source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/port_regions.tcl

# LOOKUP AND WRITE PORTS
# Below the SRAM columns at the lower east edge, and above them at the upper.
port_region lookup_ports {70.2 1.08 92.88 53.5} {tbl_rsp_* tbl_req_* cfg_hold tbl_drained evt_drop}
port_region write_ports {70.2 312.5 92.88 397.17} {cfg_wr_*}

name,figure,value
encap_lane,bench_lane_mpps,337.84
encap_lane,bench_traffic_end_ns,3695.6
encap_lane,bench_traffic_start_ns,735.6
encap_lane,cell_area_um2,11732.3
encap_lane,core_area_um2,36361.1
encap_lane,die_area_um2,37419.6
encap_lane,excepted_endpoints,0
encap_lane,exceptions,2
encap_lane,hold_slack_ns,0.001246
encap_lane,period_ns,0.74
encap_lane,power_mw,89.3881
encap_lane,setup_slack_ns,-0.051865
encap_lane,synth_cells,52457
encap_lane,timed_endpoints,79458
encap_lane,wire_length_um,736390
tunnel_table,bench_lane_mpps,337.84
tunnel_table,bench_traffic_end_ns,3695.6
tunnel_table,bench_traffic_start_ns,735.6
tunnel_table,cell_area_um2,1357.82
tunnel_table,core_area_um2,39129.8
tunnel_table,die_area_um2,40124.7
tunnel_table,excepted_endpoints,0
tunnel_table,exceptions,2
tunnel_table,hold_slack_ns,0.00023
tunnel_table,period_ns,0.74
tunnel_table,power_mw,159.656
tunnel_table,setup_slack_ns,-0.06858
tunnel_table,synth_cells,5651
tunnel_table,timed_endpoints,10250
tunnel_table,wire_length_um,393956

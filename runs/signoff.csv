name,figure,value
capstan_encap,bench_lane_mpps,337.84
capstan_encap,bench_traffic_end_ns,3695.6
capstan_encap,bench_traffic_start_ns,735.6
capstan_encap,cell_area_um2,9918.41
capstan_encap,core_area_um2,240383
capstan_encap,die_area_um2,242514
capstan_encap,excepted_endpoints,876
capstan_encap,exceptions,4
capstan_encap,hold_slack_ns,0.001253
capstan_encap,period_ns,0.74
capstan_encap,power_mw,599.84
capstan_encap,setup_slack_ns,0.001964
capstan_encap,synth_cells,36214
capstan_encap,timed_endpoints,70232
capstan_encap,wire_length_um,945080
encap_lane,bench_lane_mpps,337.84
encap_lane,bench_traffic_end_ns,3695.6
encap_lane,bench_traffic_start_ns,735.6
encap_lane,cell_area_um2,12368.7
encap_lane,core_area_um2,36361.1
encap_lane,die_area_um2,37419.6
encap_lane,excepted_endpoints,0
encap_lane,exceptions,2
encap_lane,hold_slack_ns,0.007193
encap_lane,period_ns,0.74
encap_lane,power_mw,95.8166
encap_lane,setup_slack_ns,0.003529
encap_lane,synth_cells,55402
encap_lane,timed_endpoints,86420
encap_lane,wire_length_um,839623
tunnel_table,cell_area_um2,1414.86
tunnel_table,core_area_um2,39129.8
tunnel_table,die_area_um2,40124.7
tunnel_table,excepted_endpoints,0
tunnel_table,exceptions,2
tunnel_table,hold_slack_ns,0.008108
tunnel_table,period_ns,0.74
tunnel_table,power_mw,165.382
tunnel_table,setup_slack_ns,0.004617
tunnel_table,synth_cells,5666
tunnel_table,timed_endpoints,10254
tunnel_table,wire_length_um,391412

name,figure,value
accentor_ilv,bench_cycles,7170
accentor_ilv,bench_interleaver_delay_max_ns,141.05
accentor_ilv,bench_interleaver_delay_ns,140.05
accentor_ilv,bench_latency_cycles,9
accentor_ilv,bench_line_gbps,453.77
accentor_ilv,cell_area_um2,9866.99
accentor_ilv,core_area_um2,34245.8
accentor_ilv,die_area_um2,35121
accentor_ilv,excepted_endpoints,1072
accentor_ilv,exceptions,40
accentor_ilv,hold_slack_ns,0.006231
accentor_ilv,max_delays_ns,0.6
accentor_ilv,period_ns,0.8815
accentor_ilv,power_mw,128.806
accentor_ilv,setup_slack_ns,0.06298
accentor_ilv,synth_cells,55513
accentor_ilv,timed_endpoints,62281
accentor_ilv,wire_length_um,510608
accentor_ilv_2,bench_cycles,7170
accentor_ilv_2,bench_interleaver_delay_max_ns,141.05
accentor_ilv_2,bench_interleaver_delay_ns,140.05
accentor_ilv_2,bench_line_gbps,453.77
accentor_ilv_2,bench_lookup_busy_cycles,372
accentor_ilv_2,bench_table_line_gbps,453.77
accentor_ilv_2,cell_area_um2,10215.1
accentor_ilv_2,core_area_um2,34891.9
accentor_ilv_2,die_area_um2,35782.4
accentor_ilv_2,excepted_endpoints,1072
accentor_ilv_2,exceptions,40
accentor_ilv_2,hold_slack_ns,0.012925
accentor_ilv_2,max_delays_ns,0.6
accentor_ilv_2,period_ns,0.8815
accentor_ilv_2,power_mw,129.346
accentor_ilv_2,setup_slack_ns,0.055711
accentor_ilv_2,synth_cells,56741
accentor_ilv_2,timed_endpoints,64119
accentor_ilv_2,wire_length_um,516272
accentor_ilv_2_1,bench_cycles,7170
accentor_ilv_2_1,bench_interleaver_delay_max_ns,141.05
accentor_ilv_2_1,bench_interleaver_delay_ns,140.05
accentor_ilv_2_1,bench_line_gbps,453.77
accentor_ilv_2_1,bench_lookup_busy_cycles,372
accentor_ilv_2_1,bench_table_line_gbps,453.77
accentor_ilv_2_1,cell_area_um2,10215.1
accentor_ilv_2_1,core_area_um2,34891.9
accentor_ilv_2_1,die_area_um2,35782.4
accentor_ilv_2_1,excepted_endpoints,1072
accentor_ilv_2_1,exceptions,40
accentor_ilv_2_1,hold_slack_ns,0.012925
accentor_ilv_2_1,max_delays_ns,0.6
accentor_ilv_2_1,period_ns,0.8815
accentor_ilv_2_1,power_mw,129.346
accentor_ilv_2_1,setup_slack_ns,0.055711
accentor_ilv_2_1,synth_cells,56789
accentor_ilv_2_1,timed_endpoints,64119
accentor_ilv_2_1,wire_length_um,516365
accentor_ilv_3,bench_cycles,7170
accentor_ilv_3,bench_interleaver_delay_max_ns,141.05
accentor_ilv_3,bench_interleaver_delay_ns,140.05
accentor_ilv_3,bench_line_gbps,453.77
accentor_ilv_3,bench_lookup_busy_cycles,372
accentor_ilv_3,bench_table_line_gbps,453.77
accentor_ilv_3,cell_area_um2,10018.6
accentor_ilv_3,core_area_um2,34891.9
accentor_ilv_3,die_area_um2,35782.4
accentor_ilv_3,excepted_endpoints,1072
accentor_ilv_3,exceptions,40
accentor_ilv_3,hold_slack_ns,0.009208
accentor_ilv_3,max_delays_ns,0.6
accentor_ilv_3,period_ns,0.8815
accentor_ilv_3,power_mw,122.648
accentor_ilv_3,setup_slack_ns,0.066717
accentor_ilv_3,synth_cells,56464
accentor_ilv_3,timed_endpoints,64163
accentor_ilv_3,wire_length_um,525516
accentor_ilv_3_1,bench_cycles,7170
accentor_ilv_3_1,bench_interleaver_delay_max_ns,141.05
accentor_ilv_3_1,bench_interleaver_delay_ns,140.05
accentor_ilv_3_1,bench_line_gbps,453.77
accentor_ilv_3_1,bench_lookup_busy_cycles,372
accentor_ilv_3_1,bench_table_line_gbps,453.77
accentor_ilv_3_1,cell_area_um2,10049.5
accentor_ilv_3_1,core_area_um2,34891.9
accentor_ilv_3_1,die_area_um2,35782.4
accentor_ilv_3_1,excepted_endpoints,1072
accentor_ilv_3_1,exceptions,40
accentor_ilv_3_1,hold_slack_ns,0.009208
accentor_ilv_3_1,max_delays_ns,0.6
accentor_ilv_3_1,period_ns,0.8815
accentor_ilv_3_1,power_mw,122.695
accentor_ilv_3_1,setup_slack_ns,0.064549
accentor_ilv_3_1,synth_cells,57138
accentor_ilv_3_1,timed_endpoints,64269
accentor_ilv_3_1,wire_length_um,540661
accentor_ilv_lane_id,bench_cycles,7170
accentor_ilv_lane_id,bench_interleaver_delay_max_ns,141.05
accentor_ilv_lane_id,bench_interleaver_delay_ns,140.05
accentor_ilv_lane_id,bench_line_gbps,453.77
accentor_ilv_lane_id,bench_lookup_busy_cycles,372
accentor_ilv_lane_id,bench_table_line_gbps,453.77
accentor_ilv_lane_id,cell_area_um2,10172.4
accentor_ilv_lane_id,cells_net_added,1559
accentor_ilv_lane_id,core_area_um2,34245.8
accentor_ilv_lane_id,die_area_um2,35121
accentor_ilv_lane_id,excepted_endpoints,1072
accentor_ilv_lane_id,exceptions,40
accentor_ilv_lane_id,hold_slack_ns,0.003598
accentor_ilv_lane_id,max_delays_ns,0.6
accentor_ilv_lane_id,period_ns,0.8815
accentor_ilv_lane_id,power_mw,129.667
accentor_ilv_lane_id,setup_slack_ns,0.03708
accentor_ilv_lane_id,synth_cells,56806
accentor_ilv_lane_id,timed_endpoints,64121
accentor_ilv_lane_id,wire_length_um,596861

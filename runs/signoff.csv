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

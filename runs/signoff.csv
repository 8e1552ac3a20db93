name,figure,value
accentor_ilv,bench_cycles,7170
accentor_ilv,bench_interleaver_delay_max_ns,141.05
accentor_ilv,bench_interleaver_delay_ns,140.05
accentor_ilv,bench_latency_cycles,9
accentor_ilv,bench_line_gbps,453.77
accentor_ilv,cell_area_um2,10294
accentor_ilv,core_area_um2,34956.1
accentor_ilv,die_area_um2,35840.2
accentor_ilv,excepted_endpoints,1072
accentor_ilv,exceptions,40
accentor_ilv,hold_slack_ns,0.007893
accentor_ilv,max_delays_ns,0.6
accentor_ilv,period_ns,0.8815
accentor_ilv,power_mw,130.491
accentor_ilv,setup_slack_ns,0.066391
accentor_ilv,synth_cells,55513
accentor_ilv,timed_endpoints,62281
accentor_ilv,wire_length_um,509484

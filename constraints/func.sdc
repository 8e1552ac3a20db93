# times in ps, capacitance in fF

# clocks
create_clock -name cclk -period 881.5 [get_ports cclk]
foreach lane {0 1 2 3} {
    create_clock -name lclk$lane -period 941 [get_ports lclk$lane]
}
set_clock_uncertainty -setup 26 [get_clocks cclk]
set_clock_uncertainty -setup 28 [get_clocks lclk*]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# mode
# scan_mode is 0 in functional operation, so every reset synchroniser drives its domain
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional operation, so flops load their data inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {cclk lclk0 lclk1 lclk2 lclk3} {
    set outside($clock) [at_mean_arrival $clock]
}

# host lanes
foreach lane {0 1 2 3} {
    set_input_delay {*}$outside(lclk$lane) -max 375 [get_ports host_data$lane*]
    set_input_delay {*}$outside(lclk$lane) -min 40 [get_ports host_data$lane*]
}

# line words
set_output_delay {*}$outside(cclk) -max 400 [get_ports {line_data0* line_data1* line_valid}]
set_output_delay {*}$outside(cclk) -min 0 [get_ports {line_data0* line_data1* line_valid}]

# configuration streams
set_input_delay {*}$outside(cclk) -max 485 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$outside(cclk) -min 0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$outside(cclk) -max 485 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$outside(cclk) -min 0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

# feedthrough
set_input_delay {*}$outside(cclk) -max 440 [get_ports ft_in*]
set_input_delay {*}$outside(cclk) -min 0 [get_ports ft_in*]
set_output_delay {*}$outside(cclk) -max 440 [get_ports ft_out*]
set_output_delay {*}$outside(cclk) -min 0 [get_ports ft_out*]

# scan ports carry nothing in functional operation; 100 ps outside keeps the chain ends short
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 8 ? "lclk[expr {$chain / 2}]" : "cclk"}]
    set_input_delay {*}$outside($clock) -max 100 [get_ports [format {scan_in[%d]} $chain]]
    set_input_delay {*}$outside($clock) -min 0 [get_ports [format {scan_in[%d]} $chain]]
    set_output_delay {*}$outside($clock) -max 100 [get_ports [format {scan_out[%d]} $chain]]
    set_output_delay {*}$outside($clock) -min 0 [get_ports [format {scan_out[%d]} $chain]]
}

# resets
# core_rst_n is asynchronous and clears only its own synchroniser
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset.stage*]
# the synchroniser times the release, so removal is not checked
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset.stage*]
foreach lane {0 1 2 3} {
    # lane_rst_n is asynchronous and clears only its own synchroniser
    set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to [get_cells u_lane_reset$lane.stage*]
    # the synchroniser times the release, so removal is not checked
    set_false_path -hold -from [get_ports lane_rst_n$lane] -to [get_cells u_lane_reset$lane.stage*]
}

# crossings, each bounded from its source flop to its first stage or held register
foreach lane {0 1 2 3} {
    set write_pointer [get_cells [format {u_buffer%d.gen_write_sync*.u_sync.stage[0]*} $lane]]
    set read_pointer [get_cells [format {u_buffer%d.gen_read_sync*.u_sync.stage[0]*} $lane]]
    set status [get_cells [format {u_deskew.gen_status[%d].u_*_sync.stage[0]*} $lane]]
    set request [get_cells [format {u_settings%d.u_request_sync.stage[0]*} $lane]]
    set acknowledge [get_cells [format {u_settings%d.u_acknowledge_sync.stage[0]*} $lane]]

    # Gray write pointer into the core, which changes one bit a row
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lclk$lane] -to $write_pointer
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks lclk$lane] -to $write_pointer

    # Gray read pointer into the lane, which changes one bit a row
    set_max_delay 600 -ignore_clock_latency -from [get_clocks cclk] -to $read_pointer
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks cclk] -to $read_pointer

    # lane status bits (locked, in reset, overflow, slip error), each synchronised alone
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lclk$lane] -to $status
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks lclk$lane] -to $status

    # lane numbers, held by the lane while locked and taken when the synchronised locked bit rises
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lclk$lane] -to [get_cells u_deskew.lane_numbers*]
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks lclk$lane] -to [get_cells u_deskew.lane_numbers*]

    # settings request, held until acknowledged
    set_max_delay 600 -ignore_clock_latency -from [get_clocks cclk] -to $request
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks cclk] -to $request

    # settings acknowledge, held until the request falls
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lclk$lane] -to $acknowledge
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks lclk$lane] -to $acknowledge

    # settings values, held from the request until the next transfer and taken once the request is synchronised
    set_max_delay 600 -ignore_clock_latency -from [get_cells u_settings$lane.transfer*] -to [get_clocks lclk$lane]
    # no hold check between unrelated clocks
    set_false_path -hold -from [get_cells u_settings$lane.transfer*] -to [get_clocks lclk$lane]
}

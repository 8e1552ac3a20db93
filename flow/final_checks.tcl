set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each corner on its own copy of the parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# setup at the slow corner, hold at the fast one, with the constraints' derates
set report $::env(REPORTS_DIR)/6_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 1 >> $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [lindex [find_timing_paths -corner slow -path_delay max -path_group $name] 0]
    set hold [lindex [find_timing_paths -corner fast -path_delay min -path_group $name] 0]
    utl::report [format "final: clock %-6s setup slack %7.1f ps at slow, hold slack %6.1f ps at fast" \
        $name [get_property $setup slack] [get_property $hold slack]]
}
report_tns -digits 1
report_tns -digits 1 >> $report

# static drop fed along the M9 straps that are the supply pins
# a macro draws its own Liberty power plus the specification's figure, the sum that sign-off counts
set slow [sta::find_corner slow]
foreach {master figure} {fakeram7_64x256 2.5e-3 fakeregfile_64x64 1.2e-3} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set own [lindex [sta::instance_power $cell $slow] 3]
        set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$own + $figure}] -corner slow
    }
}
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer M9]
foreach {net_name voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
    set sources $::env(RESULTS_DIR)/6_sources_$net_name.csv
    set stream [open $sources w]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $top_layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {[$box xMax] - [$box xMin]}]
            for {set y [expr {[$box yMin] + $width / 2}]} {$y <= [$box yMax]} {incr y $width} {
                puts $stream [format "%.3f, %.3f, %.3f, %s" $x [expr {double($y) / $dbu}] [expr {double($width) / $dbu}] $voltage]
            }
        }
    }
    close $stream
    analyze_power_grid -net $net_name -corner slow -vsrc $sources \
        -voltage_file $::env(REPORTS_DIR)/6_ir_$net_name.csv
}

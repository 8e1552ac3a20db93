# placed layout for the early sign-off run and the pictures
write_def $::env(RESULTS_DIR)/3_place.def

# worst paths within each clock at the slow corner, then those between clocks, with the constraints' derates
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set stream [open $report w]
close $stream
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -corner slow -path_delay max -from $clock -to $clock -fields {slew cap fanout} -digits 1 >> $report
    set path [lindex [find_timing_paths -corner slow -path_delay max -from $clock -to $clock] 0]
    set captured [lindex [find_timing_paths -corner slow -path_delay max -path_group $name] 0]
    set hold [lindex [find_timing_paths -corner fast -path_delay min -path_group $name] 0]
    utl::report [format "place: clock %-6s setup slack %7.1f ps within the clock, %7.1f ps from any clock, hold %6.1f ps" \
        $name [get_property $path slack] [get_property $captured slack] [get_property $hold slack]]
}
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

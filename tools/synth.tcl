lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# slow corner, three thresholds
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_${date}.lib.gz
    }
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# cells the platform bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*}

# SLVT for logic gates only, so flops, latches, clock gates and buffers never count against the SLVT share
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# registers pair by name with the source, holding its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_rtl -top $top -language 1364-2005 $sources

# port budgets count from the mean clock arrival at the registers, so the tree's depth cancels at the ports
set_layout_estimate -figures {latency 0}
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# worst paths into each clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to [all_registers -clock $name] -digits 1 > $out_dir/paths_$name.txt
    report_checks -to [all_registers -clock $name] -path_count 10 -format end -digits 1 >> $out_dir/paths_$name.txt
}

# threshold share
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    incr total
    switch -glob -- $ref {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set share [open $out_dir/vt_share.txt w]
dict for {vt count} $counts {
    puts $share [format "%-6s %7d %6.2f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $share [format "%-6s %7d" total $total]
close $share

set limit [expr {[info exists env(SLVT_LIMIT_PCT)] ? $env(SLVT_LIMIT_PCT) : 28}]
if {$total && 100.0 * [dict get $counts SLVT] / $total > $limit} {
    puts "Error: SLVT cells exceed $limit% of all cells"
    exit 1
}

write_netlist $out_dir/$top.v

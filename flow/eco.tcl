source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the port budgets count from the mean clock arrival, which sign-off takes on the routed parasitics
# and the flow took at the clock stage on placement estimates
if {[info exists ::env(ECO_SOURCE_CONSTRAINTS)]} {
    set ::clock_tree_built 1
    source $::env(ECO_SOURCE_CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

proc worst_slack {corner delay} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
utl::report [format "eco: before, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack slow max] [worst_slack fast min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as they stand without fill, so that only new, resized, moved or rewired ones open their nets again
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}

# gated macro clock pins on the routed parasitics
# a gated path's arrival moves between placement estimates and the route by more than its lead's
# room, so with ECO_GATED_SKEW the clock buffer ahead of each macro gate is sized until the pin's
# arrivals at SS lie within that skew of the clock's registers, early taken under the derates
if {[info exists ::env(ECO_GATED_SKEW)]} {
    set early_share [expr {0.95 / 1.05}]
    set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    foreach clock [all_clocks] {
        set latest 0.0
        set earliest 1e9
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set latest [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $early_share * $late)}]
        }
        dict set register_late [get_name $clock] $latest
        dict set register_early [get_name $clock] $earliest
    }
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set leaf [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            continue
        }
        set macro_pin ""
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$macro_pin eq ""} {
            continue
        }
        set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
        set buffer ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        for {set step 0} {$step < 4} {incr step} {
            set late [get_property $macro_pin arrival_max_rise]
            set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
            if {$late > [dict get $register_early $clock] + $::env(ECO_GATED_SKEW) && $size >= 0 && $size < [llength $sizes] - 1} {
                replace_cell [get_cells [$buffer getName]] [lindex $sizes [expr {$size + 1}]]
            } elseif {$early_share * $late < [dict get $register_late $clock] - $::env(ECO_GATED_SKEW) && $size > 0} {
                replace_cell [get_cells [$buffer getName]] [lindex $sizes [expr {$size - 1}]]
            } else {
                break
            }
        }
        utl::report [format "eco: %s through %s, late %.1f ps, early %.1f ps at slow, registers %.1f to %.1f ps" \
            [get_full_name $macro_pin] [[$buffer getMaster] getName] [get_property $macro_pin arrival_max_rise] \
            [expr {$early_share * [get_property $macro_pin arrival_max_rise]}] [dict get $register_early $clock] \
            [dict get $register_late $clock]]
    }
}

# repair inside one incremental routing session
global_route -start_incremental
proc hold_misses {} {
    find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1
}
utl::report "eco: [llength [hold_misses]] hold ends below 0 ps at fast"
# case analysis holds scan_en constant, which hides the slew of its tree from repair_design, while
# sign-off checks that slew in both modes; the tree is repaired with the enable free
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# hold to 0 ps at every end that misses, and nowhere else
# a plain repair at a margin of 0 also resizes and pads ends that meet hold narrowly, so the
# tool settings may add the router's own option that keeps it off those ends, and the few ends
# that the repair leaves short get a delay cell at their own pin, one more each round
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup_margin $setup_margin -hold_margin 0 {*}$hold_options

# with ECO_RECOVER_POWER, cells on paths with setup slack beyond the margin are made smaller or
# slower, as far as that share of them allows; hold is repaired after it as before
if {[info exists ::env(ECO_RECOVER_POWER)]} {
    repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $setup_margin
    utl::report [format "eco: after power recovery, setup %.1f ps at slow, hold %.1f ps at fast" \
        [worst_slack slow max] [worst_slack fast min]]
}
set delay_cells 0
for {set round 0} {$round < 5} {incr round} {
    set misses [hold_misses]
    if {![llength $misses]} {
        break
    }
    foreach path $misses {
        set pin [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_hold_${round}_$delay_cells -net_name eco_hold_net_${round}_$delay_cells
        incr delay_cells
    }
}
utl::report "eco: $delay_cells delay cells at ends that the repair left short"
if {[llength [hold_misses]]} {
    utl::warn FLW 971 "eco: [llength [hold_misses]] hold ends still below 0 ps"
}
utl::report [format "eco: after repair, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack slow max] [worst_slack fast min]]

# only the new and resized cells are legalised
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        utl::report "eco: $name removed"
    }
}

if {![dict size $touched]} {
    # nothing to repair, so the routed database goes on unchanged
    utl::report "eco: no change"
    file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    utl::report "eco: [dict size $touched] nets open again"

    # wires of the touched nets go, and the router joins them again
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

    # fill and supplies of the new cells
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

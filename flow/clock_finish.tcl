# scan chains in leaf order, ahead of hold repair
source $::env(FLOW_SCRIPTS)/scan_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf nets of a tree: upright nets that clock registers, behind buffers and inverters but no gate
proc leaf_nets {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {[string match INV* $name] ? !$inverted : $inverted}]]
                }
            } elseif {[regexp {^(DFF|SDF)} $name]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# macro clock pins beside the leaf of their own tree that passes nearest, each behind a buffer
# of that leaf's kind on the leaf's own input: a macro clock pin loads as much as a whole
# leaf of registers, so it would slow the leaf it joined
set macro_buffers {}
foreach pin $::macro_clock_pins {
    lassign $pin iterm clock
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets [[$block findBTerm $port] getNet]] {
        foreach sink [$net getITerms] {
            set sink_box [[$sink getInst] getBBox]
            set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x) +
                abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "no leaf net of $clock for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[driver_of $best] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $iterm connect $parent
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend macro_buffers [list [[driver_of [$iterm getNet]] getInst] $pin_name $clock]
    utl::report [format "clock: %s beside %s, %.1f um from its nearest cell" $pin_name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# first levels of the core tree, as the tree builder made them
set trunk [[$block findBTerm cclk] getNet]
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            utl::report [format "clock: cclk level %d %s at (%.1f, %.1f)" $level [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set trunk $next
}

# port budgets count from the mean arrival, so the constraints are read again on the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# macros clocked early
# a macro input holds for 50 ps, so each macro buffer moves up its tree, one level at a time, as far
# as the skew target allows; skew counts from the macro's early arrival to the latest register's late
# one at the slow corner, and 35 of its 80 ps are left for the routed clock wires, which estimates miss
# both corners are loaded, so the slow early arrival is taken as the late one under the 5% derates
set skew_budget 45
set early_share [expr {0.95 / 1.05}]
set latest {}
foreach clock [all_clocks] {
    set worst 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
            set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
        }
    }
    dict set latest [get_name $clock] $worst
}
foreach item $macro_buffers {
    lassign $item buffer pin_name clock
    set input [$buffer findITerm A]
    set earliest [expr {[dict get $latest $clock] - $skew_budget}]
    while {1} {
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        estimate_parasitics -placement
        if {$early_share * [get_property [get_pins $pin_name] arrival_max_rise] < $earliest} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            break
        }
    }
    utl::report [format "clock: %s on %s, early %.1f ps at slow, latest register %.1f ps" $pin_name \
        [[$input getNet] getName] [expr {$early_share * [get_property [get_pins $pin_name] arrival_max_rise]}] \
        [dict get $latest $clock]]
}

# port buffers as delay cells
# the hold check from an input port launches at the mean register's early clock and captures at the
# port register's late one, so a zero early budget leaves the fastest port buffer short at the fast
# corner; a slower delay cell in its place needs no hold buffer. The swapped buffers are kept from
# later repair, which would size them back for area
if {[info exists ::env(PORT_HOLD_CELLS)] && $::env(PORT_HOLD_CELLS) ne ""} {
    foreach name {PORT_HOLD_MARGIN PORT_HOLD_SETUP_FLOOR} {
        if {![info exists ::env($name)]} {
            utl::error FLW 942 "PORT_HOLD_CELLS is set without $name"
        }
    }
    set sized 0
    set short 0
    foreach port [all_inputs -no_clocks] {
        set loads {}
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay min -from $port] 0]
        if {$path eq "" || [get_property $path slack] >= $::env(PORT_HOLD_MARGIN)} {
            continue
        }
        set buffer [get_cells [[lindex $loads 0] getName]]
        set original [get_property $buffer ref_name]
        set kept $original
        foreach cell $::env(PORT_HOLD_CELLS) {
            replace_cell $buffer $cell
            if {[get_property [lindex [find_timing_paths -path_delay max -from $port] 0] slack] < $::env(PORT_HOLD_SETUP_FLOOR)} {
                replace_cell $buffer $kept
                break
            }
            set kept $cell
            if {[get_property [lindex [find_timing_paths -path_delay min -from $port] 0] slack] >= $::env(PORT_HOLD_MARGIN)} {
                break
            }
        }
        if {$kept ne $original} {
            set_dont_touch $buffer
            incr sized
        }
        if {[get_property [lindex [find_timing_paths -path_delay min -from $port] 0] slack] < $::env(PORT_HOLD_MARGIN)} {
            incr short
        }
    }
    estimate_parasitics -placement
    utl::report "ports: $sized port buffers made delay cells, $short port paths still below the hold margin"

    # sign-off wants a buffer at every port, and the repair after the tree removed the one of
    # lane_rst_n3 in a trial, so every buffer that stands alone at a data port is kept
    set kept 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(cclk|lclk\d)$} [$bterm getName]]} {
            continue
        }
        set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
        if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[lindex $cells 0] getMaster] getName]]} {
            set_dont_touch [get_cells [[lindex $cells 0] getName]]
            incr kept
        }
    }
    utl::report "ports: $kept port buffers kept from later repair"
}

# case analysis holds scan_en constant, which hides the slew of its tree from repair, while
# sign-off checks that slew in both modes, so the tree is repaired with the enable free
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup and hold repair on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_clock.rpt
close [open $report w]
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

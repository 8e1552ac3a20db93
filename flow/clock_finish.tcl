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
    utl::report [format "clock: %s beside %s, %.1f um from its nearest cell" $pin_name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# top of the core tree: trunk from the east pin, then the spine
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

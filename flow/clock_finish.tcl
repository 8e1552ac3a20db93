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
            return [$iterm getInst]
        }
    }
    return ""
}

# macro clock pins on the nearest leaf net of their own tree
foreach pin $::macro_clock_pins {
    lassign $pin iterm clock
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets [[$block findBTerm $port] getNet]] {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set driver_box [$driver getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) +
            abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "no leaf net of $clock for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    utl::report [format "clock: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# port budgets count from the mean arrival, so the constraints are read again on the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# setup and hold repair on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_clock.rpt
report_clock_latency -digits 1 > $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# leaf net with the sink nearest to a point, and that distance
proc nearest_leaf {root x y} {
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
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
    return [list $best $best_distance]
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
    lassign [nearest_leaf [[$block findBTerm $port] getNet] $x $y] best best_distance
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

# gated macro clock pins
# each gate stands beside its macro and drives the pin through a leaf buffer, since a gate of the
# smallest size gives about 330 ps of transition into a macro clock pin at SS. The gate's clock
# input then joins the tree as a free macro pin does above, and moves up it with them below
foreach item $::gated_macro_pins {
    lassign $item clock_pin clock pins
    set gate [$clock_pin getInst]
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
    set buffer_x [expr {$x + $side * round(2.5 * $dbu)}]
    set gate_x [expr {$x + $side * round(5.0 * $dbu)}]
    $gate setLocation $gate_x $y
    foreach load $pins {
        insert_buffer -buffer_cell $::env(MACRO_GATE_BUFFER) \
            -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list [expr {double($buffer_x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    set port [get_full_name [get_property [get_clocks $clock] sources]]
    lassign [nearest_leaf [[$block findBTerm $port] getNet] $gate_x $y] best best_distance
    if {$best eq ""} {
        utl::error FLW 944 "no leaf net of $clock for [$gate getName]"
    }
    set leaf_buffer [[driver_of $best] getInst]
    $clock_pin connect [[$leaf_buffer findITerm A] getNet]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($y) / $dbu}]]
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    lappend macro_buffers [list [[driver_of [$clock_pin getNet]] getInst] $pin_name $clock gated]
    utl::report [format "clock: %s behind %s beside %s, %.1f um from its nearest cell" $pin_name [$gate getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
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
# a gate's clock buffer stands beside the driver of the net it taps, so that the long wire to the
# gate hangs on the buffer and not on the tree's upper levels, which it would slow for every sink
proc beside_driver {buffer net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
    }
}

set gate_sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
foreach item $macro_buffers {
    lassign $item buffer pin_name clock kind
    set input [$buffer findITerm A]
    set lead [expr {$kind eq "gated" && [info exists ::env(MACRO_GATE_LEAD)] ? $::env(MACRO_GATE_LEAD) : $skew_budget}]
    set earliest [expr {[dict get $latest $clock] - $lead}]
    if {$kind eq "gated"} {
        beside_driver $buffer [$input getNet]
        estimate_parasitics -placement
    }
    while {1} {
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        if {$kind eq "gated"} {
            beside_driver $buffer [$input getNet]
        }
        estimate_parasitics -placement
        if {$early_share * [get_property [get_pins $pin_name] arrival_max_rise] < $earliest} {
            # a level of the tree moves a gated pin by more than its lead, so the higher tap is
            # kept where a smaller clock buffer makes the pin late enough
            set master [[$buffer getMaster] getName]
            if {$kind eq "gated"} {
                foreach size [lrange $gate_sizes [expr {[lsearch -exact $gate_sizes $master] + 1}] end] {
                    replace_cell [get_cells [$buffer getName]] $size
                    if {$early_share * [get_property [get_pins $pin_name] arrival_max_rise] >= $earliest} {
                        break
                    }
                }
                if {$early_share * [get_property [get_pins $pin_name] arrival_max_rise] >= $earliest} {
                    break
                }
                replace_cell [get_cells [$buffer getName]] $master
            }
            $input disconnect
            $input connect $net
            if {$kind eq "gated"} {
                beside_driver $buffer $net
            }
            estimate_parasitics -placement
            break
        }
    }
    utl::report [format "clock: %s on %s through %s, early %.1f ps at slow, latest register %.1f ps" $pin_name \
        [[$input getNet] getName] [[$buffer getMaster] getName] \
        [expr {$early_share * [get_property [get_pins $pin_name] arrival_max_rise]}] [dict get $latest $clock]]
}

# mean arrivals of a reference release
# the views count their port budgets from each clock's mean register arrival with the clock port
# undriven, so while the means are taken a strong driving cell stands in for the SDC's. With
# CLOCK_MEAN_ARRIVALS (a clock and its mean in ps at slow, late), a tree later than the reference
# first tries its root buffer at the centre of the root's loads, and then a copy of each repeater
# below the root that takes half of its loads. Its buffers are then sized one step at a time
# until the mean lies within CLOCK_MEAN_TOLERANCE: while late, the root and the repeaters from the
# top down and then the latest leaves are sized up; while early, the earliest leaves are sized
# down. Each change is kept only if it brings the mean nearer the reference
proc tree_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc leaf_arrival {net} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# repeaters of a tree from the root down: buffers that drive buffers
proc tree_repeaters {root} {
    set found {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {[lsearch -glob [lmap load [$output getITerms] {[[$load getInst] getMaster] getName}] BUF*] >= 0} {
                    lappend found $inst
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $found
}

proc size_toward {clock root target tolerance} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set late [expr {[tree_mean $clock] > $target}]
    set leaves {}
    foreach net [leaf_nets [[[ord::get_db_block] findBTerm $clock] getNet]] {
        lappend leaves [list [[driver_of $net] getInst] [leaf_arrival $net]]
    }
    set leaves [lmap leaf [lsort -real -index 1 [expr {$late ? "-decreasing" : "-increasing"}] $leaves] {lindex $leaf 0}]
    set candidates [expr {$late ? [concat [list $root] [tree_repeaters $root] $leaves] : $leaves}]
    set sized 0
    set error [expr {abs([tree_mean $clock] - $target)}]
    foreach buffer $candidates {
        if {$error <= $tolerance} {
            break
        }
        set master [[$buffer getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {$size < 0} {
            continue
        }
        set size [expr {$late ? $size + 1 : $size - 1}]
        if {$size < 0 || $size >= [llength $sizes] || ($buffer ne $root && $size == [llength $sizes] - 1)} {
            continue
        }
        replace_cell [get_cells [$buffer getName]] [lindex $sizes $size]
        set new_error [expr {abs([tree_mean $clock] - $target)}]
        if {$new_error < $error} {
            set error $new_error
            incr sized
        } else {
            replace_cell [get_cells [$buffer getName]] $master
        }
    }
    return $sized
}

if {[info exists ::env(CLOCK_MEAN_ARRIVALS)]} {
    set_driving_cell -lib_cell $::env(CLOCK_MEAN_DRIVER) -pin Y [get_ports [dict keys $::env(CLOCK_MEAN_ARRIVALS)]]
    set tolerance $::env(CLOCK_MEAN_TOLERANCE)
    foreach {clock target} $::env(CLOCK_MEAN_ARRIVALS) {
        set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
        set before [tree_mean $clock]

        set moved 0
        if {$before - $target > $tolerance} {
            set place [$root getLocation]
            set xs {}
            set ys {}
            foreach iterm [[[$root findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] ne $root} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            $root setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            estimate_parasitics -placement
            if {abs([tree_mean $clock] - $target) < abs($before - $target)} {
                set moved 1
            } else {
                $root setLocation {*}$place
                estimate_parasitics -placement
            }
        }
        # a late tree's repeaters below its root each split their loads with a copy, east and
        # west or north and south, where that brings the mean nearer the reference
        set split 0
        foreach repeater [expr {[tree_mean $clock] - $target > $tolerance ? [tree_repeaters $root] : {}}] {
            if {[lsearch -exact [lmap iterm [[[$root findITerm Y] getNet] getITerms] {$iterm getInst}] $repeater] < 0} {
                continue
            }
            set output [[$repeater findITerm Y] getNet]
            set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $repeater ? [continue] : $iterm}}]
            if {[llength $loads] < 8} {
                continue
            }
            set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
            set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [[$load getInst] getLocation] $axis]}]]
            set half [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 0}]
            set error [expr {abs([tree_mean $clock] - $target)}]
            set copy [odb::dbInst_create $block [$repeater getMaster] "clock_split_${clock}_$split"]
            set copy_net [odb::dbNet_create $block "clock_split_net_${clock}_$split"]
            $copy_net setSigType [$output getSigType]
            [$copy findITerm A] connect [[$root findITerm Y] getNet]
            [$copy findITerm Y] connect $copy_net
            set x [expr {round([tcl::mathop::+ {*}[lmap load $half {lindex [[$load getInst] getLocation] 0}]] / double([llength $half]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $half {lindex [[$load getInst] getLocation] 1}]] / double([llength $half]))}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            foreach load $half {
                $load disconnect
                $load connect $copy_net
            }
            estimate_parasitics -placement
            if {abs([tree_mean $clock] - $target) < $error} {
                incr split
            } else {
                foreach load $half {
                    $load disconnect
                    $load connect $output
                }
                odb::dbInst_destroy $copy
                odb::dbNet_destroy $copy_net
                estimate_parasitics -placement
            }
        }

        set sized [size_toward $clock $root $target $tolerance]
        utl::report [format "clock: %s mean arrival %.1f ps, %.1f before, reference %.1f, root %s, %d repeaters split, %d buffers sized" \
            $clock [tree_mean $clock] $before $target [expr {$moved ? "moved to its loads" : "in place"}] $split $sized]
    }

    # the constraints again, with their driving cells and the port budgets of the sized trees
    source $::env(FLOW_SDC_FILE)
    estimate_parasitics -placement
}

foreach item $::gated_macro_pins {
    set enable [get_pins [[[lindex $item 0] getInst] getName]/ENA]
    set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
    utl::report [format "clock: %s enable setup %.1f ps at slow" [get_full_name $enable] [get_property $path slack]]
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

if {![info exists ::env(SPARE_CELL_PITCH)] || $::env(SPARE_CELL_PITCH) eq ""} {
    return
}
set pitch $::env(SPARE_CELL_PITCH)
if {![string is double -strict $pitch] || $pitch < 10 || $pitch > 100} {
    utl::error FLW 981 "SPARE_CELL_PITCH must be a distance from 10 to 100 um, not '$pitch'"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

# cells of one group
# the kit has no 2:1 mux, so an ECO builds one from the AO22 and an inverter; the flop is
# the scan twin of the flow's own flops, which DONT_USE_CELLS bars only from the resizer
set group_cells {
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 1
    inv INVx2_ASAP7_75t_R 2
    buf BUFx4_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    ao21 AO21x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
    tie_high TIEHIx1_ASAP7_75t_R 1
    tie_low TIELOx1_ASAP7_75t_R 1
}
foreach {kind master_name count} $group_cells {
    if {[$db findMaster $master_name] eq "NULL"} {
        utl::error FLW 982 "spare cells: no master $master_name"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 983 "spare cells: [$inst getName] is already in the design"
    }
}

# keep-outs: macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}

proc clear_of {keepouts x_low y_low x_high y_high} {
    foreach box $keepouts {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            return 0
        }
    }
    return 1
}

# placed standard cells and flops
# global placement leaves a few cells over the macros, which detailed placement moves out, so they count for no square
set cells {}
set flops {}
set net_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    lassign [centre $inst] x y
    if {[clear_of $keepouts $x $y $x $y]} {
        lappend cells [list $x $y]
    }
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }

    # clock port behind the net, and whether a clock gate lies on the way
    if {![dict exists $net_clocks $net]} {
        set port ""
        set gated 0
        set trace $net
        while {$trace ne "NULL"} {
            if {[llength [$trace getBTerms]]} {
                set port [[lindex [$trace getBTerms] 0] getName]
                break
            }
            set driver [driver_of $trace]
            if {$driver eq ""} {
                break
            }
            set driver_master [[$driver getMaster] getName]
            if {[string match ICG* $driver_master]} {
                set gated 1
                set trace [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $driver_master]} {
                set trace [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        dict set net_clocks $net [list $port $gated]
    }
    lassign [dict get $net_clocks $net] port gated
    if {$port ne ""} {
        lappend flops [list $x $y $port $gated $net]
    }
}
if {![llength $flops]} {
    utl::error FLW 984 "spare cells: no placed flop traces back to a clock port"
}

# grid over the core, one group to a square that holds standard cells
# a centre on a macro or its halo moves to the cell of its square whose farthest neighbour in
# the square is nearest, sampled at most 400 cells a square; cells with room for the group beside
# them come first, and in a square too narrow for any the detailed placer makes room
set core [$block getCoreArea]
set columns [expr {max(1, int(ceil(double([$core dx]) / ($pitch * $dbu))))}]
set rows [expr {max(1, int(ceil(double([$core dy]) / ($pitch * $dbu))))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set squares {}
foreach cell $cells {
    lassign $cell x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
    dict lappend squares "$row $column" $cell
}

set margin_x [expr {round(3.0 * $dbu)}]
set margin_y [expr {round(1.0 * $dbu)}]
set centres {}
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $squares "$row $column"]} {
            incr skipped
            continue
        }
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {![clear_of $keepouts [expr {$x - $margin_x}] [expr {$y - $margin_y}] \
                [expr {$x + $margin_x}] [expr {$y + $margin_y}]]} {
            set square_cells [dict get $squares "$row $column"]
            set every [expr {max(1, [llength $square_cells] / 400)}]
            set sample {}
            for {set index 0} {$index < [llength $square_cells]} {incr index $every} {
                lappend sample [lindex $square_cells $index]
            }
            set best ""
            for {set room 1} {$room >= 0 && $best eq ""} {incr room -1} {
                foreach candidate $sample {
                    lassign $candidate cell_x cell_y
                    if {$room && ![clear_of $keepouts [expr {$cell_x - $margin_x}] [expr {$cell_y - $margin_y}] \
                            [expr {$cell_x + $margin_x}] [expr {$cell_y + $margin_y}]]} {
                        continue
                    }
                    set farthest 0
                    foreach cell $sample {
                        set farthest [expr {max($farthest, hypot([lindex $cell 0] - $cell_x, [lindex $cell 1] - $cell_y))}]
                        if {$best ne "" && $farthest >= $best_distance} {
                            break
                        }
                    }
                    if {$best eq "" || $farthest < $best_distance} {
                        set best $candidate
                        set best_distance $farthest
                    }
                }
            }
            lassign $best x y
        }
        lappend centres [list $x $y]
    }
}

# row orientation by height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
foreach block_row [$block getRows] {
    dict set row_orients [lindex [$block_row getOrigin] 1] [$block_row getOrient]
}

# groups
set reach [expr {20.0 * $dbu}]
set group_count [llength $centres]
set list_lines {}
set kind_counts {}
set clock_counts {}
set held_cells {}
set tie_nets {}
set spare_area 0.0
set group 0
foreach group_centre $centres {
    lassign $group_centre centre_x centre_y
    set prefix [format "spare_%02d" $group]

    # majority clock of the flops in reach, widened where none are near
    set near {}
    for {set radius $reach} {![llength $near]} {set radius [expr {2 * $radius}]} {
        foreach flop $flops {
            if {hypot([lindex $flop 0] - $centre_x, [lindex $flop 1] - $centre_y) <= $radius} {
                lappend near $flop
            }
        }
    }
    set votes {}
    foreach flop $near {
        dict incr votes [lindex $flop 2]
    }
    set clock ""
    dict for {port count} $votes {
        if {$clock eq "" || $count > [dict get $votes $clock]} {
            set clock $port
        }
    }

    # the net of the ungated flops of that clock nearby, else the port's own net
    set net_votes {}
    foreach flop $near {
        lassign $flop x y port gated net
        if {$port eq $clock && !$gated} {
            dict incr net_votes $net
        }
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set best_count 0
    dict for {net count} $net_votes {
        if {$count > $best_count} {
            set clock_net $net
            set best_count $count
        }
    }
    if {$clock_net eq "NULL"} {
        utl::error FLW 985 "spare cells: clock port $clock has no net"
    }

    # tie cells and their nets
    set ties {}
    foreach {kind master_name count} $group_cells {
        if {![string match tie_* $kind]} {
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$kind"]
        set net [odb::dbNet_create $block "${prefix}_${kind}_net"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set ties $kind $net
        lappend held_cells [$inst getName]
        lappend tie_nets [$net getName]
    }

    # logic and the flop
    # NAND inputs rest high and all others low, at the value that lets the other inputs through,
    # so an ECO that rewires one input keeps a working gate
    set members {}
    foreach {kind master_name count} $group_cells {
        if {[string match tie_* $kind]} {
            lappend members [list [$block findInst "${prefix}_$kind"] $kind]
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$kind eq "nand"} {
                    $iterm connect [dict get $ties tie_high]
                } else {
                    $iterm connect [dict get $ties tie_low]
                }
            }
            if {$kind ne "flop"} {
                lappend held_cells $name
            }
            lappend members [list $inst $kind]
        }
    }

    # the group in three short rows about its centre, widest cells first
    set keyed {}
    foreach member $members {
        lappend keyed [list [[[lindex $member 0] getMaster] getWidth] {*}$member]
    }
    set lines {{} {} {}}
    set widths {0 0 0}
    foreach item [lsort -integer -decreasing -index 0 $keyed] {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [concat [lindex $lines $line] [list [lrange $item 1 2]]]
        lset widths $line [expr {[lindex $widths $line] + [lindex $item 0]}]
    }
    set base_row [expr {round(double($centre_y - [$core yMin]) / $row_height)}]
    foreach line $lines width $widths offset {0 1 -1} {
        set y [expr {[$core yMin] + ($base_row + $offset) * $row_height}]
        set x [expr {[$core xMin] + round(double($centre_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        foreach member $line {
            lassign $member inst kind
            set orient [expr {[dict exists $row_orients $y] ? [dict get $row_orients $y] : "R0"}]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            dict incr kind_counts $kind
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            lappend list_lines [format "%-20s %-22s %3d %9.3f %9.3f %s" [$inst getName] [$master getName] $group \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$kind eq "flop" ? $clock : "-"}]]
            if {$kind eq "flop"} {
                dict incr clock_counts $clock
            }
            incr x [$master getWidth]
        }
    }
    utl::report [format "spare cells: group %2d at (%.1f, %.1f), flop on net %s of %s, which clocks %d of %d flops within %.0f um" \
        $group [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [$clock_net getName] $clock \
        [dict get $votes $clock] [llength $near] [expr {$radius / 2 / $dbu}]]
    incr group
}

# repair leaves the logic and the ties alone; the flops stay free, since the tree builder must reconnect their clocks
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $tie_nets]
global_connect

# list and counts
set list_file $::env(REPORTS_DIR)/spare_cells.txt
set stream [open $list_file w]
puts $stream [format "%-20s %-22s %3s %9s %9s %s" name master group x_um y_um clock]
puts $stream [join $list_lines \n]
close $stream

set farthest 0.0
set beyond 0
foreach cell $cells {
    lassign $cell x y
    set nearest ""
    foreach group_centre $centres {
        set distance [expr {hypot([lindex $group_centre 0] - $x, [lindex $group_centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $reach} {
        incr beyond
    }
}

set counts {}
dict for {kind count} $kind_counts {
    lappend counts "$count $kind"
}
set flop_clocks {}
dict for {clock count} $clock_counts {
    lappend flop_clocks "$count on $clock"
}
utl::report [format "spare cells: %d groups on a %d by %d grid of %.1f by %.1f um, %d squares without cells" \
    $group_count $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $skipped]
utl::report "spare cells: [llength $list_lines] cells, [join $counts {, }]"
utl::report "spare cells: flops [join $flop_clocks {, }]"
utl::report [format "spare cells: %.2f um2, farthest placed cell %.1f um from a group centre, %d cells beyond %.0f um" \
    $spare_area [expr {$farthest / $dbu}] $beyond [expr {$reach / $dbu}]]
utl::report "spare cells: list in $list_file"

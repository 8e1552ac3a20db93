source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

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
utl::report [format "lane id: before, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack slow max] [worst_slack fast min]]

# the release's cells as they stand without fill
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# edits from the comparison of the two synthesised netlists
set stream [open $::env(LANE_ID_EDITS)]
set edits [split [string trimright [read $stream] \n] \n]
close $stream

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1001 "lane id: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1002 "lane id: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# nets of the layout that carry one signal, as the edits list them: a driver pin and the net's name
proc copy_nets {fields} {
    global block
    set nets {}
    foreach {kind inst_name pin net_name} $fields {
        if {$kind ne "pin"} {
            utl::error FLW 1009 "lane id: cannot read the connection '$fields'"
        }
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            set net [[find_iterm $inst $pin] getNet]
        } else {
            set net [$block findNet $net_name]
        }
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        utl::error FLW 1003 "lane id: no net of '$fields' is in the database"
    }
    return $nets
}

# a connection as the edits name it: a new net, the net of an old driver, an input port behind its
# port buffer, or a tie; clock and scan enable pins wait for the placement, which picks their net
set clock_ports {cclk lclk0 lclk1 lclk2 lclk3}
set deferred {}
set ties 0
proc resolve {fields pin_iterm} {
    global block db clock_ports deferred ties
    set kind [lindex $fields 0]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $fields 1]]
            }
            return $net
        }
        pin {
            set nets [copy_nets $fields]
            if {[llength $nets] > 1 && $pin_iterm ne ""} {
                lappend deferred [list nearest $pin_iterm [lmap net $nets {$net getName}]]
            }
            return [lindex $nets 0]
        }
        port {
            set name [lindex $fields 1]
            if {$name in $clock_ports} {
                lappend deferred [list clock $pin_iterm $name]
                return ""
            }
            if {$name eq "scan_en"} {
                lappend deferred [list scan_enable $pin_iterm $name]
                return ""
            }
            set net [[$block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            if {[llength $fields] > 2 && $pin_iterm ne ""} {
                lappend deferred [list nearest $pin_iterm [lmap net [concat [list $net] [copy_nets [lrange $fields 2 end]]] {$net getName}]]
            }
            return $net
        }
        tie {
            set master [$db findMaster [expr {[lindex $fields 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $master lane_id_tie_$ties]
            set net [odb::dbNet_create $block lane_id_tie_net_$ties]
            [$tie findITerm [expr {[lindex $fields 1] ? "H" : "L"}]] connect $net
            incr ties
            return $net
        }
    }
    utl::error FLW 1004 "lane id: cannot read the connection '$fields'"
}

# new cells: registers as the kit's scan flop, under the new netlist's names
set new_cells {}
set new_flops {}
set new_gates {}
foreach line $edits {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "cell"} {
        continue
    }
    lassign $fields - name master_name kind
    if {$kind eq "register" && ![regsub {^DFFHQN} $master_name SDFH master_name]} {
        utl::error FLW 1005 "lane id: $name is a $master_name, which has no scan twin"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1006 "lane id: no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1007 "lane id: $name is already in the database"
    }
    lappend new_cells $inst
    if {$kind eq "register"} {
        lappend new_flops $inst
        lappend deferred [list scan_enable [$inst findITerm SE] scan_en]
    } elseif {$kind eq "gate"} {
        lappend new_gates $inst
    }
}

# their outputs first, then their inputs, then the old ends that change
set old_nets {}
foreach line $edits {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        drive {
            lassign $fields - name pin net_name
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            [find_iterm [find_inst $name] $pin] connect $net
        }
    }
}
foreach line $edits {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        connect {
            set iterm [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]]
            set net [resolve [lrange $fields 3 end] $iterm]
            if {$net ne ""} {
                $iterm connect $net
            }
        }
        rewire {
            set iterm [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend old_nets [$old getName]
            }
            set net [resolve [lrange $fields 3 end] $iterm]
            if {$net ne ""} {
                $iterm connect $net
            }
        }
        output {
            set bterm [$block findBTerm [lindex $fields 1]]
            set net [resolve [lrange $fields 2 end] ""]
            set old [$bterm getNet]
            set driver [driver_of $old]
            if {$driver ne "" && [is_buffer $driver]} {
                set iterm [$driver findITerm A]
                lappend old_nets [[$iterm getNet] getName]
                $iterm disconnect
                $iterm connect $net
            } else {
                lappend old_nets [$old getName]
                $bterm disconnect
                $bterm connect $net
            }
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            set scan_in [[$inst findITerm SI] getNet]
            set scan_out [[$inst findITerm QN] getNet]
            foreach iterm [$scan_out getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    $iterm disconnect
                    $iterm connect $scan_in
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    lappend old_nets [[$iterm getNet] getName]
                }
            }
            utl::report "lane id: [lindex $fields 1] removed"
            odb::dbInst_destroy $inst
        }
    }
}
utl::report "lane id: [llength $new_cells] new cells, [llength $new_flops] of them flops and [llength $new_gates] clock gates, $ties ties"

# dead logic: gates and buffers whose outputs no longer reach a load, back from the ends that changed
set swept 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr swept
    }
    odb::dbNet_destroy $net
}
utl::report "lane id: $swept cells of the old logic swept"

# first places: the mean of the placed cells that each new cell connects to, in a few rounds,
# so that cells that only meet new cells follow their neighbours
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set places {}
for {set round 0} {$round < 8} {incr round} {
    set next {}
    foreach inst $new_cells {
        set x_sum 0
        set y_sum 0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $places $other]} {
                lassign [dict get $places $other] x y
            } elseif {[$other getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [centre $other] x y
            } else {
                continue
            }
            incr x_sum $x
            incr y_sum $y
            incr count
        }
        if {$count} {
            dict set next $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        }
    }
    set places $next
}

# square bins of the core, each filled to at most the ECO's density by old and new cells together,
# so that the new cells spread around their places rather than crowd the nearest free sites
set bin_side [expr {10 * $dbu}]
set density $::env(LANE_ID_DENSITY)
set columns [expr {([$core xMax] - [$core xMin]) / $bin_side + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin_side + 1}]
set room {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set room [list $column $row] [expr {$density * $bin_side * $bin_side}]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        for {set column [expr {([$box xMin] - [$core xMin]) / $bin_side}]} {$column <= ([$box xMax] - [$core xMin]) / $bin_side} {incr column} {
            for {set row [expr {([$box yMin] - [$core yMin]) / $bin_side}]} {$row <= ([$box yMax] - [$core yMin]) / $bin_side} {incr row} {
                dict set room [list $column $row] 0
            }
        }
        continue
    }
    lassign [centre $inst] x y
    set key [list [expr {($x - [$core xMin]) / $bin_side}] [expr {($y - [$core yMin]) / $bin_side}]]
    if {[dict exists $room $key]} {
        dict set room $key [expr {[dict get $room $key] - double([$box dx]) * [$box dy]}]
    }
}

proc free_bin {x y area} {
    global room core bin_side columns rows
    set column [expr {($x - [$core xMin]) / $bin_side}]
    set row [expr {($y - [$core yMin]) / $bin_side}]
    for {set ring 0} {$ring < max($columns, $rows)} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                set key [list [expr {$column + $i}] [expr {$row + $j}]]
                if {max(abs($i), abs($j)) != $ring || ![dict exists $room $key] || [dict get $room $key] < $area} {
                    continue
                }
                set distance [expr {abs($i) + abs($j)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $key
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            dict set room $best [expr {[dict get $room $best] - $area}]
            lassign $best column_found row_found
            return [list [expr {min(max($x, [$core xMin] + $column_found * $bin_side), [$core xMin] + ($column_found + 1) * $bin_side - 1)}] \
                [expr {min(max($y, [$core yMin] + $row_found * $bin_side), [$core yMin] + ($row_found + 1) * $bin_side - 1)}]]
        }
    }
    utl::error FLW 1008 "lane id: no room left in the core"
}

# each new clock gate takes one bin with its flops, at the mean of their first places, so that the
# gated clock net stays within about a bin; placed by data alone, the flops of one gate had spread
# over up to 50 um and the gated nets reached a clock slew of 123 ps at the slow corner
# The table's flops drive the register read and the lookup's selects, sixteen bins apart, so they
# take the scan flop of twice the drive: as the weakest, their outputs took 37 slew buffers. So do
# the other new flops whose output has more than four loads, such as the lookup's valid bits and step
foreach flop $new_flops {
    set loads [expr {[llength [[[$flop findITerm QN] getNet] getITerms]] - 1}]
    if {$loads > 4} {
        set stronger [$db findMaster [regsub {^SDFHx1_} [[$flop getMaster] getName] SDFHx2_]]
        if {$stronger ne "NULL"} {
            $flop swapMaster $stronger
        }
    }
}
set gate_groups 0
foreach gate $new_gates {
    set group [list $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set flop [$iterm getInst]
            lappend group $flop
            set stronger [$db findMaster [regsub {^SDFHx1_} [[$flop getMaster] getName] SDFHx2_]]
            if {$stronger ne "NULL"} {
                $flop swapMaster $stronger
            }
        }
    }
    set x_sum 0
    set y_sum 0
    set count 0
    set area 0.0
    foreach inst $group {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {$inst ne $gate && [dict exists $places $inst]} {
            lassign [dict get $places $inst] x y
            incr x_sum $x
            incr y_sum $y
            incr count
        }
    }
    if {!$count} {
        continue
    }
    lassign [free_bin [expr {$x_sum / $count}] [expr {$y_sum / $count}] $area] x y
    foreach inst $group {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    incr gate_groups
}
utl::report "lane id: $gate_groups clock gates placed in one bin each with their flops"

foreach inst [concat $new_cells [$block getInsts]] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    lassign [expr {[dict exists $places $inst] ? [dict get $places $inst] : [list $centre_x $centre_y]}] x y
    if {[string match lane_id_tie_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [expr {[dict exists $places [$iterm getInst]] ? [dict get $places [$iterm getInst]] : [centre [$iterm getInst]]}] x y
            }
        }
    }
    set master [$inst getMaster]
    lassign [free_bin $x $y [expr {double([$master getWidth]) * [$master getHeight]}]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# only the new cells are legalised, into free sites
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# nearest of a set of cells, found through square bins
set bin_size [expr {20 * $dbu}]
proc bin_cells {insts} {
    global bin_size
    set bins {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
    }
    return $bins
}
proc nearest {bins inst {accept ""}} {
    global bin_size
    lassign [centre $inst] x y
    set column [expr {$x / $bin_size}]
    set row [expr {$y / $bin_size}]
    set best ""
    for {set ring 0} {$ring < 200} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring || ![dict exists $bins [list [expr {$column + $i}] [expr {$row + $j}]]]} {
                    continue
                }
                foreach other [dict get $bins [list [expr {$column + $i}] [expr {$row + $j}]]] {
                    if {$accept ne "" && ![{*}$accept $other]} {
                        continue
                    }
                    lassign [centre $other] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne "" && $ring * $bin_size > $best_distance} {
            break
        }
    }
    return $best
}

# leaf nets of a clock tree: nets behind buffers and inverters but no gate that clock registers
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
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $name]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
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

# nets under don't-touch, such as the scan enable tree of a later release, take the new pins all the
# same and are held again before the repair
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

# clock pins join the leaf whose registers lie nearest, at most a few new pins a leaf, so that no
# leaf buffer takes much more load than the tree builder gave it
set leaf_registers {}
foreach clock $clock_ports {
    set registers {}
    foreach net [leaf_nets [[$block findBTerm $clock] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
                    && [lsearch -exact $new_cells [$iterm getInst]] < 0} {
                lappend registers [$iterm getInst]
            }
        }
    }
    dict set leaf_registers $clock [bin_cells $registers]
}
set leaf_added {}
proc leaf_has_room {inst} {
    global leaf_added
    set net [[$inst findITerm CLK] getNet]
    return [expr {![dict exists $leaf_added $net] || [dict get $leaf_added $net] < 4}]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend scan_flops $inst
    }
}
set scan_bins [bin_cells $scan_flops]
foreach item $deferred {
    lassign $item kind iterm name
    set inst [$iterm getInst]
    if {$kind eq "clock"} {
        set register [nearest [dict get $leaf_registers $name] $inst leaf_has_room]
        set net [[$register findITerm CLK] getNet]
        dict incr leaf_added $net
    } elseif {$kind eq "scan_enable"} {
        set net [[[nearest $scan_bins $inst] findITerm SE] getNet]
    } else {
        lassign [centre $inst] x y
        set best_distance ""
        set net [$iterm getNet]
        $iterm disconnect
        foreach candidate_name $name {
            set candidate [$block findNet $candidate_name]
            if {$candidate eq "NULL"} {
                continue
            }
            set driver [driver_of $candidate]
            if {$driver eq ""} {
                continue
            }
            lassign [centre $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set net $candidate
                set best_distance $distance
            }
        }
    }
    $iterm connect $net
}
utl::report "lane id: [dict size $leaf_added] clock leaves take [llength [lsearch -all -index 0 $deferred clock]] new clock pins"

# scan chains, traced from their inputs through buffers and inverter pairs
proc chain_of {chain} {
    global block
    set end_buffer [$block findInst "scan_out_buffer_$chain"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next ""
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {$inst eq $end_buffer} {
                    return $flops
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            utl::error FLW 1011 "lane id: scan chain $chain breaks after [llength $flops] flops"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

# each new flop goes in front of the nearest flop of a core chain, and no chain takes more than
# its share; first flops stay first, so every chain keeps its ends and ports
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    dict set chains $chain [chain_of $chain]
}
set core_chains {}
dict for {chain flops} $chains {
    if {[clock_port [lindex $flops 0]] eq "cclk"} {
        lappend core_chains $chain
    }
}
set share [expr {([llength $new_flops] + [llength $core_chains] - 1) / [llength $core_chains]}]
set options {}
foreach chain $core_chains {
    set bins [bin_cells [lrange [dict get $chains $chain] 1 end]]
    foreach flop $new_flops {
        set anchor [nearest $bins $flop]
        lassign [centre $anchor] x y
        lassign [centre $flop] flop_x flop_y
        lappend options [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $flop $chain $anchor]
    }
}
set taken {}
set inserted {}
set chain_added {}
foreach option [lsort -integer -index 0 $options] {
    lassign $option distance flop chain anchor
    if {[dict exists $taken $flop] || ([dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $share)} {
        continue
    }
    dict set taken $flop $chain
    dict incr chain_added $chain
    dict lappend inserted $anchor $flop
}
dict for {anchor flops} $inserted {
    set iterm [$anchor findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            [$flop findITerm QN] connect $net
        }
    }
    $iterm connect $net
}
set longest 0
set total 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops [chain_of $chain]
    utl::report [format "scan chain %2d: %5d flops on %s, from %s to %s" $chain [llength $flops] \
        [clock_port [lindex $flops 0]] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set longest [expr {max($longest, [llength $flops])}]
    incr total [llength $flops]
}
utl::report [format "scan chains: %d flops in %d chains, longest %d, %.1f%% over the mean" $total \
    $::env(SCAN_CHAINS) $longest [expr {100.0 * ($longest * $::env(SCAN_CHAINS) - $total) / $total}]]

# gated clocks of the new logic: each gate drives two dozen flops, unlike the release's gates, which
# the tree builder gave a subtree of their own. A gate takes the kit's strongest gate (ICGx5 left a
# clock slew of up to 69 ps at the slow corner on one bin of flops, near the limit at TT) and joins
# the core tree at a net whose arrival, plus the gate's own delay, clocks its flops in the middle of
# the release's window of register arrivals at the slow corner. Two gates join a net at most, since
# seven gates on one net of the tree had delayed all of its subtree, a macro among it, by 22 ps and
# raised the skew to 91 ps
set latest 0
set earliest 1e9
foreach pin [all_registers -clock cclk -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[dict exists $start_cells [$inst getName]]
            && ([[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]])} {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
}
proc sink_arrivals {net} {
    set late 0
    set early 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            set late [expr {max($late, $arrival)}]
            set early [expr {min($early, $arrival)}]
        }
    }
    return [list $late $early]
}
# nets of the core tree one level above its leaves, each with the arrival at its driver's output:
# a gate on a net further up had delayed a whole subtree of the release. A net whose subtree holds
# a sink within 5 ps of the latest, such as a register file's clock, takes no gate either
set tree_nets {}
set leaves [leaf_nets [[$block findBTerm cclk] getNet]]
proc subtree_latest {net} {
    set worst 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    return $worst
}
foreach leaf $leaves {
    set buffer [driver_of $leaf]
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    set parent [[$buffer findITerm A] getNet]
    set driver [driver_of $parent]
    if {[dict exists $tree_nets $parent] || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    if {[subtree_latest $parent] > $latest - 5} {
        continue
    }
    dict set tree_nets $parent [list [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise] $driver]
}
utl::report "lane id: [dict size $tree_nets] nets of the core tree one level above its leaves may take a gate"
set target [expr {($latest + $earliest) / 2 - $::env(LANE_ID_CLOCK_LEAD)}]
utl::report [format "lane id: release registers clocked from %.1f ps to %.1f ps at the slow corner, gated flops aimed at %.1f ps" \
    $earliest $latest $target]
foreach gate $new_gates {
    $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_R]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
# the net whose arrival at its pin nearest the gate, plus the wire to the gate and the gate's delay,
# comes nearest the aim, within 60 um. A second gate on a net counts 5 ps against it: two gates on one
# net came 15 ps later than one. In the routed layout the wire to the gate's clock pin added about a
# picosecond for each 4 um, and the gate with its flops 47 ps in the mean; each 10 um counts a
# picosecond more against the wire itself. Arrivals are the release's, from its parasitics
set gate_delay 47.0
set taken {}
foreach gate $new_gates {
    lassign [centre $gate] x y
    set best ""
    dict for {net item} $tree_nets {
        set count [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
        if {$count >= 2} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $start_cells [$inst getName]]} {
                continue
            }
            lassign [centre $inst] other_x other_y
            set length [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]
            if {$distance eq "" || $length < $distance} {
                set distance $length
                set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
        if {$distance eq "" || $distance > 60} {
            continue
        }
        set cost [expr {abs($arrival + $distance / 4 + $gate_delay - $target) + $distance / 10 + 5 * $count}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 1013 "lane id: no net of the core tree within 60 um of [$gate getName]"
    }
    dict incr taken $best
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    if {$old ne "NULL" && [dict exists $leaf_added $old]} {
        dict incr leaf_added $old -1
    }
}
foreach gate $new_gates {
    set clock_pin [$gate findITerm CLK]
    lassign [sink_arrivals [[$gate findITerm GCLK] getNet]] late early
    utl::report [format "lane id: %s on %s (%.1f ps), its flops clocked at %.1f ps to %.1f ps" \
        [$gate getName] [[$clock_pin getNet] getName] [lindex [dict get $tree_nets [$clock_pin getNet]] 0] $late $early]
}
global_connect
foreach net $held_nets {
    $net setDoNotTouch 1
}

# repair as the release's own ECO stage does, with the scan enable free for its slew; no placed cell
# moves, and the old cells are held for the slew and hold repair, so that only the new logic and the
# nets around it get buffers, while setup repair may also size old cells on the paths that miss
utl::report [format "lane id: after the edits, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack slow max] [worst_slack fast min]]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
proc hold_old_cells {held} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
}
hold_old_cells 1
set repair_options [expr {[info exists ::env(LANE_ID_REPAIR_OPTIONS)] ? $::env(LANE_ID_REPAIR_OPTIONS) : ""}]
if {[info exists ::env(LANE_ID_REPAIR_HOOK)]} {
    source $::env(LANE_ID_REPAIR_HOOK)
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

proc hold_misses {} {
    find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1
}
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
# each call of the setup repair takes a few rounds, so it is called again while the slack still rises
hold_old_cells 0
set slack [worst_slack slow max]
for {set call 0} {$call < 6 && $slack < $::env(LANE_ID_SETUP_MARGIN)} {incr call} {
    repair_timing -setup -setup_margin $::env(LANE_ID_SETUP_MARGIN) {*}$repair_options
    set before $slack
    set slack [worst_slack slow max]
    if {$slack <= $before} {
        break
    }
}
hold_old_cells 1

# hold with the scan enable free, so that the new links of the chains are padded as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(LANE_ID_HOLD_MARGIN) {*}$hold_options {*}$repair_options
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
            -buffer_name lane_id_hold_${round}_$delay_cells -net_name lane_id_hold_net_${round}_$delay_cells
        incr delay_cells
    }
}
if {[llength [hold_misses]]} {
    utl::warn FLW 1012 "lane id: [llength [hold_misses]] hold ends still below 0 ps"
}
set_case_analysis 0 [get_ports scan_en]
utl::report [format "lane id: after repair, setup %.1f ps at slow, hold %.1f ps at fast, %d delay cells" \
    [worst_slack slow max] [worst_slack fast min] $delay_cells]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
hold_old_cells 0

# repair cells are legalised with the new ones
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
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

# wires of every net that meets a new, resized or moved cell go, and the router joins them again
set touched {}
set added 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        lappend resized $name
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed {}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
utl::report "lane id: $added cells added, [llength $removed] removed, [llength $resized] resized or moved, [dict size $touched] nets routed again"
utl::report "lane id: resized or moved [lrange $resized 0 9]"
set stream [open $::env(RESULTS_DIR)/lane_id_removed.txt w]
puts $stream [join $removed \n]
close $stream
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# the router stops once its count of violations no longer falls, and a further call goes on from
# its wires, so it is called again while that count still falls
set report $::env(REPORTS_DIR)/7_lane_id_drc.rpt
set left ""
for {set call 0} {$call < 10} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set stream [open $report]
    set count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    utl::report "lane id: $count routing violations after call [expr {$call + 1}]"
    if {$count == 0 || ($left ne "" && $count >= $left)} {
        break
    }
    set left $count
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the added cells by name, for the picture that marks them
set stream [open $::env(RESULTS_DIR)/lane_id_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        puts $stream [$inst getName]
    }
}
close $stream

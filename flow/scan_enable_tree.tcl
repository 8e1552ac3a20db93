if {![info exists ::env(SCAN_ENABLE_LEAF_SINKS)] || ![string is integer -strict $::env(SCAN_ENABLE_LEAF_SINKS)]
        || $::env(SCAN_ENABLE_LEAF_SINKS) < 2} {
    utl::error FLW 991 "scan enable tree: SCAN_ENABLE_LEAF_SINKS must give the sinks of a leaf buffer"
}
set leaf_sinks $::env(SCAN_ENABLE_LEAF_SINKS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

# buffers above the leaves drive this many buffers each
set branches 8
# longest stretch of the trunk from the port to the root
set trunk_span [expr {100 * $dbu}]
# estimated load in fF up to which each size keeps its output slew near 100 ps at SS
# above the leaves the loads are light and a stage's delay is mostly the cell's own, so only
# the fast cells serve there (BUFx12f takes 30 ps at 12 fF, BUFx4 55 ps)
set leaf_sizes {BUFx4_ASAP7_75t_R 25 BUFx8_ASAP7_75t_R 50 BUFx12f_ASAP7_75t_R 70 BUFx16f_ASAP7_75t_R 140}
set upper_sizes [lrange $leaf_sizes 4 end]
set sizes $leaf_sizes
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e9}]

# present tree
# every buffer and inverter behind the port goes; what they fed is a sink, and none may sit
# behind an odd number of inverters
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set old_buffers {}
set sinks {}
set queue [list [list $port_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend old_buffers $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            }
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 992 "scan enable tree: spare cell [$inst getName] is on scan_en, but its enable must be tied"
        }
        if {$inverted} {
            utl::error FLW 993 "scan enable tree: [$inst getName] takes scan_en inverted"
        }
        lappend sinks $iterm
    }
}
if {![llength $sinks]} {
    utl::error FLW 994 "scan enable tree: scan_en reaches no pin"
}

# enables that the tree will not reach
set reached {}
foreach iterm $sinks {
    dict set reached [[$iterm getInst] getName] 1
}
set missed 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && ![dict exists $reached [$inst getName]]} {
        incr missed
    }
}
if {$missed} {
    utl::warn FLW 995 "scan enable tree: $missed scan flops and clock gates have their SE off scan_en"
}

foreach inst $old_buffers {
    $inst setDoNotTouch 0
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
        $output setDoNotTouch 0
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
utl::report "scan enable tree: [llength $sinks] sinks, [llength $old_buffers] buffers and inverters removed"

# places left free for the buffers: the core, less the macros and a margin wider than their halos
set core [$block getCoreArea]
set keep_outs {}
set margin [expr {3 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc free_place {x y} {
    upvar 1 core core keep_outs keep_outs dbu dbu
    set margin [expr {2 * $dbu}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    foreach box $keep_outs {
        lassign $box x_low y_low x_high y_high
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
            continue
        }
        set moves [list [list [expr {$x - $x_low}] [expr {$x_low - $margin}] $y] \
            [list [expr {$x_high - $x}] [expr {$x_high + $margin}] $y] \
            [list [expr {$y - $y_low}] $x [expr {$y_low - $margin}]] \
            [list [expr {$y_high - $y}] $x [expr {$y_high + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# equal groups of points {x y item}, each cut across the longer side at the median
proc split_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $half / $parts}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $half] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

# load of a driver at x y: pins, and a wire estimated from the bounding box, longer for more pins
proc load_of {x y points pin_capacitance} {
    upvar 1 dbu dbu wire_capacitance wire_capacitance
    set xs [concat $x [lmap point $points {lindex $point 0}]]
    set ys [concat $y [lmap point $points {lindex $point 1}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {double($span) / $dbu * max(1.0, sqrt([llength $points]) / 2)}]
    return [expr {$wire * $wire_capacitance + $pin_capacitance}]
}

proc size_for {load} {
    upvar 1 sizes sizes
    foreach {master limit} $sizes {
        if {$load <= $limit} {
            return $master
        }
    }
    utl::warn FLW 996 [format "scan enable tree: %.0f fF is more than any buffer takes" $load]
    return $master
}

proc input_capacitance {master pin} {
    set key "[$master getName]/$pin"
    if {![dict exists $::scan_enable_pin_capacitance $key]} {
        dict set ::scan_enable_pin_capacitance $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::scan_enable_pin_capacitance $key]
}
set ::scan_enable_pin_capacitance {}

# leaves at the sinks' centroids, then each level above at the centroids of the one below;
# a node is {x y master children}, with sink pins as the children of a leaf and places in the
# level below as those of the others
set points {}
foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend points [list $x $y $iterm [input_capacitance [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]]
}
set levels {}
set parts [expr {([llength $points] + $leaf_sinks - 1) / $leaf_sinks}]
while {1} {
    set nodes {}
    foreach group [split_points $points $parts] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        lassign [free_place $x $y] x y
        set pins 0.0
        foreach point $group {
            set pins [expr {$pins + [lindex $point 3]}]
        }
        set master [size_for [load_of $x $y $group $pins]]
        lappend nodes [list $x $y $master [lmap point $group {lindex $point 2}]]
    }
    set levels [linsert $levels 0 $nodes]
    if {[llength $nodes] == 1} {
        break
    }
    set points {}
    foreach node $nodes {
        lassign $node x y master
        lappend points [list $x $y [llength $points] [input_capacitance [$db findMaster $master] A]]
    }
    set parts [expr {([llength $points] + $branches - 1) / $branches}]
    set sizes $upper_sizes
}

# trunk from the port to the root, one buffer next to the port and one every trunk span
set port_box [$port getBBox]
lassign [free_place [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] \
    port_x port_y
lassign [lindex $levels 0 0] root_x root_y child_master
set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set stages [expr {($distance + $trunk_span - 1) / $trunk_span}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    lassign [free_place [expr {round($port_x + ($root_x - $port_x) * double($stage) / $stages)}] \
        [expr {round($port_y + ($root_y - $port_y) * double($stage) / $stages)}]] x y
    set child [list [list $root_x $root_y 0 [input_capacitance [$db findMaster $child_master] A]]]
    set child_master [size_for [load_of $x $y $child [lindex $child 0 3]]]
    set levels [linsert $levels 0 [list [list $x $y $child_master 0]]]
    lassign [list $x $y] root_x root_y
}

# buffers and nets, from the port down
set leaf_level [expr {[llength $levels] - 1}]
set made {}
for {set level 0} {$level <= $leaf_level} {incr level} {
    set outputs {}
    set index 0
    foreach node [lindex $levels $level] {
        lassign $node x y master children
        set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_tree_${level}_$index]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm Y] connect $output
        lappend outputs $output
        dict lappend made $level [lindex [split $master _] 0]
        if {$level == $leaf_level} {
            foreach iterm $children {
                $iterm connect $output
            }
        }
        incr index
    }
    # each buffer of this level takes its input from its parent
    if {$level == 0} {
        [[$block findInst scan_en_tree_0_0] findITerm A] connect $port_net
    } else {
        set index 0
        foreach parent [lindex $levels [expr {$level - 1}]] {
            foreach child [lindex $parent 3] {
                [[$block findInst scan_en_tree_${level}_$child] findITerm A] connect [lindex $inputs $index]
            }
            incr index
        }
    }
    set inputs $outputs
}

# the enable is a constant in every mode of the flow, so timing repair takes its tree for idle
# logic and trades its buffers for inverters and delay cells to save area; don't-touch keeps it whole
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

global_connect

# tree by level
set total 0
dict for {level masters} $made {
    set counts {}
    foreach master [lsort -unique $masters] {
        lappend counts "[llength [lsearch -all -exact $masters $master]] $master"
    }
    utl::report "scan enable tree: level $level, [join $counts {, }]"
    incr total [llength $masters]
}
utl::report "scan enable tree: $total buffers in [llength $levels] levels, $stages of them on the trunk from the port"

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

# the next scan input or the chain's port buffer behind a net, through repair buffers
proc next_step {net end_buffer} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $end_buffer} {
            lappend found [list end $inst $net]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $net]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[next_step [[$inst findITerm Y] getNet] $end_buffer]
        }
    }
    return $found
}

set reordered 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end_buffer [$block findInst "scan_out_buffer_$chain"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$end_buffer eq "NULL" || $net eq "NULL"} {
        utl::error FLW 951 "chain $chain has no scan port buffer or scan input"
    }

    # the chain as stitched, with the net that feeds its first scan input
    set flops {}
    set head ""
    while 1 {
        set steps [next_step $net $end_buffer]
        if {[llength $steps] != 1} {
            utl::error FLW 952 "chain $chain forks or breaks after [llength $flops] flops"
        }
        lassign [lindex $steps 0] kind inst feed
        if {$head eq ""} {
            set head $feed
        }
        if {$kind eq "end"} {
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    # leaf clusters in the order of their centres along a curve over the chain's box, and the
    # flops of one cluster in a row; a shift path between two leaves sees their skew and needs
    # hold buffers far more often than one inside a leaf
    lassign [centre [lindex $flops 0]] x_low y_low
    set x_high $x_low
    set y_high $y_low
    set members {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
        dict lappend members [[$flop findITerm CLK] getNet] $flop
    }
    set side 1024
    set width [expr {$x_high - $x_low + 1}]
    set height [expr {$y_high - $y_low + 1}]
    set leaves {}
    dict for {leaf group} $members {
        set x_sum 0
        set y_sum 0
        set keyed {}
        foreach flop $group {
            lassign [centre $flop] x y
            incr x_sum $x
            incr y_sum $y
            lappend keyed [list [curve_index $side [expr {($x - $x_low) * $side / $width}] \
                [expr {($y_high - $y) * $side / $height}]] $flop]
        }
        set count [llength $group]
        set leaf_index [curve_index $side [expr {($x_sum / $count - $x_low) * $side / $width}] \
            [expr {($y_high - $y_sum / $count) * $side / $height}]]
        lappend leaves [list $leaf_index [lsort -integer -index 0 $keyed]]
    }
    set ordered {}
    foreach leaf [lsort -integer -index 0 $leaves] {
        foreach item [lindex $leaf 1] {
            lappend ordered [lindex $item 1]
        }
    }

    # the chain's last flop drives scan_out too, so it must not be a synchroniser's first stage
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0 && [crossing_input [lindex $ordered $last]]} {incr last -1} {}
    if {$last < 0} {
        utl::error FLW 953 "every flop of chain $chain takes data from another clock"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    foreach old $flops new $ordered {
        if {$old ne $new} {
            incr reordered
        }
    }
    foreach sequence [list $flops $ordered] name {before after} {
        for {set index 1} {$index < [llength $sequence]} {incr index} {
            if {[[[lindex $sequence $index] findITerm CLK] getNet] ne [[[lindex $sequence $index-1] findITerm CLK] getNet]} {
                incr leaf_changes_$name
            }
        }
    }

    # stitch again, straight from each output to the next scan input
    set net $head
    foreach flop $ordered {
        set iterm [$flop findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set iterm [$end_buffer findITerm A]
    $iterm disconnect
    $iterm connect $net

    # the port buffer moves beside the new last flop, and the placement after the repair legalises it
    $end_buffer setLocation {*}[[lindex $ordered end] getLocation]
    utl::report [format "scan order: chain %2d, %4d flops in %2d leaf clusters, from %s to %s" $chain \
        [llength $ordered] [llength $leaves] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}

# repair buffers that fed only scan inputs are left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}

utl::report "scan order: $reordered flops moved, leaf changes along the chains from $leaf_changes_before to $leaf_changes_after, $removed idle buffers removed"

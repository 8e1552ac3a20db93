set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

proc bounds {flops} {
    lassign [centre [lindex $flops 0]] x_low y_low
    set x_high $x_low
    set y_high $y_low
    foreach flop $flops {
        lassign [centre $flop] x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    return [list $x_low $y_low $x_high $y_high]
}

# equal parts, each cut across the longer side of the box at the median flop
proc split_region {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    lassign [bounds $flops] x_low y_low x_high y_high
    set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [centre $flop] $axis] $flop]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $half / $parts}]
    return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $half] \
        [split_region [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

# the curve is stretched over the chain's own box and enters and leaves on its north side,
# next to the scan ports; nearby flops then follow one another, so most shift paths stay
# inside one leaf cluster of the clock tree
proc curve_order {flops} {
    set side 1024
    lassign [bounds $flops] x_low y_low x_high y_high
    set width [expr {$x_high - $x_low + 1}]
    set height [expr {$y_high - $y_low + 1}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set column [expr {($x - $x_low) * $side / $width}]
        set row [expr {($y_high - $y) * $side / $height}]
        lappend keyed [list [curve_index $side $column $row] $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port $inst] $inst
    }
}
set domain_order {lclk0 lclk1 lclk2 lclk3 cclk}
foreach domain $domain_order {
    if {![dict exists $domains $domain]} {
        utl::error FLW 931 "no scan flops on $domain"
    }
}
set stray [dict keys [dict remove $domains {*}$domain_order]]
if {[llength $stray]} {
    utl::error FLW 932 "scan flops on clocks outside the chains: $stray"
}

# chains go one at a time to the domain whose chains are longest, so the longest chain is as short as it can be
set chains_of {}
foreach domain $domain_order {
    dict set chains_of $domain 1
}
for {set given [llength $domain_order]} {$given < $chain_count} {incr given} {
    set busiest ""
    foreach domain $domain_order {
        set length [expr {double([llength [dict get $domains $domain]]) / [dict get $chains_of $domain]}]
        if {$busiest eq "" || $length > $busiest_length} {
            set busiest $domain
            set busiest_length $length
        }
    }
    dict incr chains_of $busiest
}

# each domain cut into compact regions, numbered from the west like the scan ports, one chain each
set chains {}
foreach domain $domain_order {
    set keyed {}
    foreach region [split_region [dict get $domains $domain] [dict get $chains_of $domain]] {
        lassign [bounds $region] x_low y_low x_high y_high
        lappend keyed [list [expr {$x_low + $x_high}] [expr {-($y_low + $y_high)}] $region]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set flops [curve_order [lindex $item 2]]

        # the chain's last flop drives scan_out too, so it must not be a synchroniser's first stage
        for {set last [expr {[llength $flops] - 1}]} {$last >= 0 && [crossing_input [lindex $flops $last]]} {incr last -1} {}
        if {$last < 0} {
            utl::error FLW 933 "every flop of a $domain chain takes data from another clock"
        }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
        lappend chains $flops
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
set longest 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # with SCAN_IN_BUFFERS the input gets a buffer of its own too, since the ports were buffered
    # before the chains had them, and a first flop near its pin gets none from repair
    if {[info exists ::env(SCAN_IN_BUFFERS)] && $::env(SCAN_IN_BUFFERS)} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
        lassign [[lindex $flops 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_port_$chain"]
        [$buffer findITerm Y] connect $net
    }
    foreach flop $flops {
        connect_input $flop SI $net
        connect_input $flop SE $scan_enable
        set net [output_net $flop]
    }

    # the scan output was tied low until now
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect

        # the tie net keeps its other loads under a name of its own, so no writer joins it to the port again
        $tied rename "scan_out_tie_$chain"
        if {[llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
    }

    # the port gets a buffer of its own, since the last flop's output also drives logic
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net

    utl::report [format "scan chain %2d: %5d flops on %s, from %s to %s" $chain [llength $flops] \
        [clock_port [lindex $flops 0]] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set longest [expr {max($longest, [llength $flops])}]
    incr chain
}
set total [llength [concat {*}$chains]]
utl::report [format "scan chains: %d flops in %d chains, longest %d, %.1f%% over the mean" $total $chain_count \
    $longest [expr {100.0 * ($longest * $chain_count - $total) / $total}]]

# supplies of the port buffers
global_connect

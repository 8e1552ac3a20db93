set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lane_count 4

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match {ICG*} [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# snake through stripes of eight rows, west to east and back
proc snake_order {flops} {
    set block [ord::get_db_block]
    set stripe [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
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

# one chain for each lane clock, the core clock's flops cut into equal runs for the rest
set chains {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $domains lclk$lane]} {
        utl::error FLW 931 "no scan flops on lclk$lane"
    }
    lappend chains [snake_order [dict get $domains lclk$lane]]
    dict unset domains lclk$lane
}
set core_flops [snake_order [dict get $domains cclk]]
dict unset domains cclk
if {[dict size $domains]} {
    utl::error FLW 932 "scan flops on clocks outside the chains: [dict keys $domains]"
}
set core_chains [expr {$chain_count - $lane_count}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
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
    incr chain
}

# supplies of the port buffers
global_connect

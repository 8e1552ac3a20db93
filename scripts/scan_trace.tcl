suppress_message ORD 2011

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_DESIGN)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lane_count 4

# chain lengths as the stitching reported them
set reported {}
if {![file readable $::env(SCAN_REPORT)]} {
    utl::error FLW 961 "no stitching report at $::env(SCAN_REPORT)"
}
set stream [open $::env(SCAN_REPORT)]
while {[gets $stream line] >= 0} {
    if {[regexp {scan chain +([0-9]+): +([0-9]+) flops} $line -> chain length]} {
        dict set reported $chain $length
    }
}
close $stream
if {[dict size $reported] != $chain_count} {
    utl::error FLW 962 "the stitching report gives [dict size $reported] of $chain_count chains"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port behind buffers, inverters and clock gates, with its polarity
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match {ICG*} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set inverted [expr {$inverted ^ [string match {*INV*} $master]}]
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return [list none 0]
}

# every scan input or scan output that a net reaches through buffers and inverters
proc scan_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $cell $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} {
                set polarity [expr {$inverted ^ [string match {INV*} $master]}]
                lappend found {*}[scan_loads $output $polarity]
            }
        }
    }
    return $found
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr flop_count
    }
}

set table [open $::env(SCAN_TABLE) w]
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain < 2 * $lane_count ? "lclk[expr {$chain / 2}]" : "cclk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 963 "scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set inverted 0
    set length 0
    set status loops
    set clocks {}
    set first ""
    set last ""
    while {$length <= $flop_count} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set status [expr {[llength $loads] ? "forked" : "broken"}]
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set status [expr {$object eq "scan_out\[$chain\]" ? "complete" : "ends on $object"}]
            break
        }
        incr length
        if {$first eq ""} {
            set first [$object getName]
        }
        set last [$object getName]
        lassign [clock_source $object] clock clock_inverted
        dict incr clocks "$clock[expr {$clock_inverted ? " inverted" : ""}]"
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set status broken
            break
        }
    }

    set clock [lindex [dict keys $clocks] 0]
    if {[dict size $clocks] != 1} {
        set clock mixed
    }
    if {$status ne "complete"} {
        set length -1
        set inverted 0
        incr faults
    } elseif {$clock ne $expected_clock || $length != [dict get $reported $chain]} {
        incr faults
    }
    set clock_index [expr {$clock eq "cclk" ? 4 : ($clock in {lclk0 lclk1 lclk2 lclk3} ? [string index $clock end] : -1)}]
    puts $table [format "%d %d %d %d %d" $chain $clock_index [dict get $reported $chain] $length $inverted]
    utl::report [format "scan trace %2d: %s, %5d flops traced of %5d reported, %s, output %s, %s to %s" \
        $chain $clock $length [dict get $reported $chain] $status [expr {$inverted ? "inverted" : "true"}] \
        $first $last]
}
close $table
utl::report "scan trace: $faults of $chain_count chains differ from the stitching report"

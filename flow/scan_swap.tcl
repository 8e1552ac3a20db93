set db [ord::get_db]
set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/scan_nets.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# a first synchroniser stage has a flop of another clock within three gates of its D,
# and feeds nothing but the D of the next stage; it stays a plain flop and off the chains
proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc first_stage {inst} {
    set clock [clock_port $inst]
    set nets [list [[$inst findITerm D] getNet]]
    set foreign 0
    for {set level 0} {$level < 3 && !$foreign} {incr level} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                continue
            }
            if {[is_flop $driver]} {
                set foreign [expr {$foreign || [clock_port $driver] ne $clock}]
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [$iterm getNet]
                }
            }
        }
        set nets $inputs
    }
    if {!$foreign} {
        return 0
    }

    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return 0
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[is_flop $next]} {
            return [expr {[[$load getMTerm] getName] eq "D" && [clock_port $next] eq $clock}]
        }
        if {![regexp {^(BUF|HB|INV)} [[$next getMaster] getName]]} {
            return 0
        }
        set net [[$next findITerm Y] getNet]
    }
    return 0
}

set swapped 0
set kept 0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {^DFFHQN} $name SDFH twin_name]} {
        if {[string match {DFF*} $name] && ![string match {DFFASRHQN*} $name]} {
            lappend other [$inst getName]
        }
        continue
    }
    if {[first_stage $inst]} {
        incr kept
        continue
    }
    set twin [$db findMaster $twin_name]

    # swapMaster wants equal pins, so the flop is made again under its own name
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setLocation [$box xMin] [$box yMin]
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

utl::report "scan swap: $swapped flops to scan flops, $kept first synchroniser stages kept plain"
if {[llength $other]} {
    utl::warn FLW 921 "[llength $other] flops without a scan twin stay off the chains, such as [lindex $other 0]"
}

# constraints on the replaced flops went with them, so the constraints are read again
read_sdc $::env(FLOW_SDC_FILE)

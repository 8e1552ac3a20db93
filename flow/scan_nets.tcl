proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match {ICG*} [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# a flop of another clock within three gates of D, as at a synchroniser's first stage; repair
# buffers count as no gate, since they came after synthesis
proc crossing_input {inst} {
    set clock [clock_port $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set inputs {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                if {[clock_port $driver] ne $clock} {
                    return 1
                }
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$driver findITerm A] getNet]
            } else {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs [$input getNet]
                    }
                }
            }
        }
        set nets $inputs
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a Hilbert curve on a grid of side by side cells, from cell (0, 0) to cell (side - 1, 0)
proc curve_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) ? 1 : 0}]
        set up [expr {($y & $step) ? 1 : 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

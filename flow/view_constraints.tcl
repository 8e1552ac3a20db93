define_corners slow fast
foreach lib $::env(VIEW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_SPEF)
}
set ::clock_tree_built 1

# budgets are written from the clock edge at the clock port, as the top sees it, so the clock
# ports keep no driving cell: its delay would count in every mean arrival and the top
# times its own driver into the pin
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        block_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}

# the block's port delays count from a register's clock pin inside it, which the top does not
# see, so each is written as a number from the clock edge at the port: the late bound with the
# mean arrival at the slow corner, the early one with that at the fast corner
proc port_delay {command direction arguments} {
    set reference ""
    set clock ""
    set sides {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -reference_pin {
                set reference [lindex $arguments [incr index]]
            }
            -clock {
                set clock [lindex $arguments [incr index]]
            }
            -max -
            -min {
                lappend sides $word
            }
            default {
                lappend rest $word
            }
        }
    }
    if {$reference eq ""} {
        return [$command {*}$arguments]
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    lassign $rest delay ports
    foreach side $sides {
        set corner [expr {$side eq "-max" ? "slow" : "fast"}]
        if {![info exists ::arrivals($clock,$corner)]} {
            set ::arrivals($clock,$corner) [mean_clock_arrival $clock $corner]
        }
        set arrival $::arrivals($clock,$corner)
        $command -clock $clock $side [expr {$delay + $direction * $arrival}] $ports
    }
}
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc set_input_delay {args} {
    port_delay block_set_input_delay 1 $args
}
proc set_output_delay {args} {
    port_delay block_set_output_delay -1 $args
}

source $::env(VIEW_SDC)
write_sdc $::env(VIEW_FILE)

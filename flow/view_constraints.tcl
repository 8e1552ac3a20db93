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
set fixes [expr {[info exists ::env(VIEW_FIXES)] && $::env(VIEW_FIXES) eq "1"}]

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
# mean arrival at the slow corner, the early one with that at the fast corner.
# With the fixes, the early bound is the larger of its figures at both corners, so that one view
# holds at either corner. An input's early bound then counts from the slow arrival and asks the
# top for the difference between the corners' arrivals more than the block needs at FF.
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
        set corners [expr {$side eq "-max" ? "slow" : "fast"}]
        if {$::fixes && $side eq "-min"} {
            set corners {slow fast}
        }
        set values {}
        foreach corner $corners {
            if {![info exists ::arrivals($clock,$corner)]} {
                set ::arrivals($clock,$corner) [mean_clock_arrival $clock $corner]
            }
            lappend values [expr {$delay + $direction * $::arrivals($clock,$corner)}]
        }
        $command -clock $clock $side [tcl::mathfunc::max {*}$values] $ports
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

# a constant 1 that reaches the test enable of a clock gate makes OpenSTA pass only the falling
# clock edge through an ASAP7 ICG cell. With the fixes such a constant is held at every other load
# of the port instead, past its buffers, and the gates' test enable pins keep no constraint.
if {$fixes} {
    rename set_case_analysis block_set_case_analysis
    set gate_pins {}

    proc passes_clock {cell} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                return 1
            }
        }
        return 0
    }

    # {whole pins}: whole when no clock gate hangs on the net or its buffers, else the pins to hold
    proc held_loads {net} {
        set whole 1
        set pins {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[passes_clock $cell]} {
                set whole 0
                lappend ::gate_pins [get_full_name $load]
            } elseif {[get_property $cell is_buffer]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lassign [held_loads [get_nets -of_objects $output]] below_whole below_pins
                if {$below_whole} {
                    lappend pins $load
                } else {
                    set whole 0
                    lappend pins {*}$below_pins
                }
            } else {
                lappend pins $load
            }
        }
        return [list $whole $pins]
    }

    proc set_case_analysis {value objects} {
        foreach object $objects {
            if {$value in {1 one} && [sta::object_type $object] eq "Port"} {
                lassign [held_loads [get_nets -of_objects $object]] whole pins
                if {!$whole} {
                    block_set_case_analysis $value $pins
                    continue
                }
            }
            block_set_case_analysis $value $object
        }
    }
}

source $::env(VIEW_SDC)
write_sdc $::env(VIEW_FILE)

# reasons for what a top would not expect, ahead of the written constraints
if {$fixes} {
    set header {
        "port budgets count from the clock edge at the clock port. The late bounds take the mean"
        "register clock arrival at SS. The early bounds take the larger figure of SS and FF, so an"
        "input's early bound counts from the SS arrival. The view therefore holds at both corners."
        "driving cells name no library, so that the view reads with the Liberty of either corner."
    }
    if {[llength $gate_pins]} {
        lappend header \
            "scan_en is held at 1 at the scan flops and not at the clock gates, because OpenSTA passes" \
            "only the falling clock edge through an ASAP7 ICG cell whose test enable is a constant 1." \
            "The gates' test enable pins below are therefore left unconstrained. scan_en is steady" \
            "through shift, and its change around capture is bounded by the window given in the" \
            "Accentor-ILV integration notes, Scan enable."
        foreach pin [lsort $gate_pins] {
            lappend header "unconstrained $pin"
        }
    }
    set file [open $::env(VIEW_FILE)]
    set text [read $file]
    close $file

    # driving cells without their library, which exists at one corner only
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $::env(VIEW_FILE) w]
    puts -nonewline $file [join [lmap line $header {string cat "# " $line}] "\n"]\n$text
    close $file
}

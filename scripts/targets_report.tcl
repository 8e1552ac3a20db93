suppress_message STA 1212

read_db $::env(TARGETS_DB)
foreach lib $::env(TARGETS_LIBS) {
    read_liberty $lib
}

# the SDC views count their budgets from a mean arrival with the clock ports undriven, so the
# driving cell of the clock ports is held back until that mean is taken
rename set_driving_cell sdc_set_driving_cell
set clock_port_drives {}
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    set held {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
            lappend held $port
        } else {
            lappend ports $port
        }
    }
    if {[llength $held]} {
        lappend ::clock_port_drives [list [lrange $args 0 end-1] $held]
    }
    if {[llength $ports]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc $::env(TARGETS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set block [ord::get_db_block]
set corner $::env(TARGETS_CORNER)
set gated_only [expr {[info exists ::env(TARGETS_GATED_ONLY)] && $::env(TARGETS_GATED_ONLY) eq "1"}]
set figures [open $::env(TARGETS_FIGURES) w]
puts $figures "corner $corner"
puts $figures "database $::env(TARGETS_DB)"

# before the tree a clock port drives its registers directly, and its clocks stay ideal
set tree 1
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]
    if {2 * $loads > [llength [all_registers -clock [get_name $clock] -clock_pins]]} {
        set tree 0
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts $figures "clock_tree $tree"

# parasitics: a given SPEF, else extraction of a routed database, else placement estimates
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $::env(TARGETS_SPEF)
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    puts $figures "parasitics read $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TARGETS_EXTRACTION_RULES)
    set spef [file rootname $::env(TARGETS_FIGURES)].spef
    write_spef $spef
    read_spef $spef
    puts $figures "parasitics extracted $::env(TARGETS_EXTRACTION_RULES)"
} else {
    source $::env(TARGETS_LAYER_RC)
    estimate_parasitics -placement
    puts $figures "parasitics estimated at placement"
}
puts $figures "stage [expr {$routed ? "routed" : "placed"}]"

# first cell behind a pin that is neither a buffer nor an inverter
proc source_register {pin} {
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_property $driver instance]
        set reference [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV)} $reference]} {
            set pin [get_pins -of_objects $cell -filter "direction==input"]
            continue
        }
        return $cell
    }
}

# macro clock pins, and those driven through a clock gate
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}
set gated_pins {}
foreach pin $macro_pins {
    set gate [source_register $pin]
    if {$gate ne "" && [string match ICG* [get_property $gate ref_name]]} {
        lappend gated_pins [list $pin $gate [get_name [lindex [get_property $pin clocks] 0]]]
    }
}

# mean register arrival of each clock, as the SDC views take it for the port budgets
set mean_leads {}
if {$tree} {
    set ::clock_tree_built 1
    set means {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set means $name [mean_clock_arrival $name]
        if {!$gated_only} {
            puts $figures [format "mean_arrival %s %.1f" $name [dict get $means $name]]
        }
    }
    foreach item $gated_pins {
        lassign $item pin gate clock
        dict set mean_leads [get_full_name $pin] [expr {[dict get $means $clock] - [get_property $pin arrival_min_rise]}]
    }
}
foreach drive $clock_port_drives {
    set_driving_cell {*}[lindex $drive 0] [lindex $drive 1]
}

# lead and transition of the gated macro clock pins
set register_latest {}
foreach clock [all_clocks] {
    set latest 0.0
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        if {[lsearch -exact $macro_pins $pin] < 0} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    dict set register_latest [get_name $clock] $latest
}
foreach item $gated_pins {
    lassign $item pin gate clock
    set name [get_full_name $pin]
    set lead [expr {$tree ? [format %.1f [expr {[dict get $register_latest $clock] - [get_property $pin arrival_min_rise]}]] : "-"}]
    set mean_lead [expr {[dict exists $mean_leads $name] ? [format %.1f [dict get $mean_leads $name]] : "-"}]
    puts $figures [format "gated %s %s %s %s %s %.1f" $name [get_full_name $gate] $clock $lead $mean_lead \
        [get_property $pin slew_max]]
}
if {$gated_only} {
    close $figures
    exit
}

# outline and area
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $figures [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $figures [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set lvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [string match {DECAP*} $name] || [string match {FILLER*} $name]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match {*_SL} $name]} {
            incr slvt_cells
        } elseif {[string match {*_L} $name]} {
            incr lvt_cells
        }
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $figures [format "area_um2 %.1f %.1f %.1f %.1f" $core_area $cell_area $tap_area $macro_area]
puts $figures "cells $cells $slvt_cells $lvt_cells"

# clock sinks: register clock pins and every macro clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    set macro_sinks 0
    foreach pin $macro_pins {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $name} {
                incr macro_sinks
                if {[lsearch -exact $sinks $pin] < 0} {
                    lappend sinks $pin
                }
            }
        }
    }
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
    }
    puts $figures [format "clock %s %d %d %.1f %.1f %s %s" $name [llength $sinks] $macro_sinks $latest $earliest \
        $latest_pin $earliest_pin]
}

# gray pointer buses: first synchroniser stage back to its source register through buffers and inverters
foreach stage [get_cells -quiet {u_buffer*.gen_*_sync*.u_sync.stage[0]*}] {
    set stage_name [get_full_name $stage]
    if {![regexp {^u_buffer([0-9]+)\.gen_(write|read)_sync\[([0-9]+)\]} $stage_name -> lane bus bit]} {
        continue
    }
    set source_name [expr {$bus eq "write" ? "wr_gray" : "rd_gray"}]
    set data [get_pins -of_objects $stage -filter "name==D"]
    set stage_clock [get_pins -of_objects $stage -filter "name==CLK"]
    set source [source_register $data]
    if {$source eq ""} {
        puts $figures "gray $bus $lane $bit none - - - - - - $stage_name"
        continue
    }
    set source_clock [get_pins -of_objects $source -filter "name==CLK"]
    set launch [expr {$tree ? [get_property $source_clock arrival_max_rise] : 0.0}]
    set late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
    set early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
    set from [get_name [lindex [get_property $source_clock clocks] 0]]
    set to [get_name [lindex [get_property $stage_clock clocks] 0]]
    set expected [expr {[regexp "^u_buffer$lane\\.$source_name\\\[$bit\\\]" [get_full_name $source]] ? "expected" : "unexpected"}]
    puts $figures [format "gray %s %d %d %s %s %s %.1f %.1f %.1f %s %s" $bus $lane $bit $expected $from $to \
        $late $early [expr {$late - $launch}] [get_full_name $source] $stage_name]
}

# spare cells, and the farthest register of each unit from its nearest spare
set spares {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr spare_flops
    }
}
puts $figures "spares [llength $spares] $spare_flops"
set places [lsort -unique $spares]
set farthest {}
if {[llength $places]} {
    foreach inst [$block getInsts] {
        if {![regexp {^(u_[a-z_]+[0-9]*)\.} [$inst getName] -> unit] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach place $places {
            set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {![dict exists $farthest $unit] || [dict get $farthest $unit] < $nearest} {
            dict set farthest $unit $nearest
        }
    }
}
dict for {unit distance} $farthest {
    puts $figures [format "spare_unit %s %.1f" $unit [expr {$distance / $dbu}]]
}
close $figures

foreach name {CENSUS_DB CENSUS_PLACED_DEF CENSUS_SDC CENSUS_SPEF CENSUS_LIBS CENSUS_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 961 "census: $name is not set"
    }
}
foreach file [list $::env(CENSUS_DB) $::env(CENSUS_PLACED_DEF) $::env(CENSUS_SDC) $::env(CENSUS_SPEF) \
        {*}$::env(CENSUS_LIBS)] {
    if {![file readable $file]} {
        utl::error FLW 962 "census: cannot read $file"
    }
}

# fast corner alone, where hold is repaired
suppress_message STA 1212
foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers named by repair and already present at placement came from the placer's own repair passes
set placed {}
set stream [open $::env(CENSUS_PLACED_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(rebuffer\d+)\s} $line -> name]} {
        dict set placed $name 1
    }
}
close $stream
if {![dict size $placed]} {
    utl::warn FLW 963 "census: no repair buffer in $::env(CENSUS_PLACED_DEF)"
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|DLY)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# clock network: buffers and inverters from the clock ports through gates to the registers
set clock_cells {}
set queue {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        dict set clock_cells [$inst getName] 1
        if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
}

# hold buffers by the worst hold path through them
proc pin_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        return unknown
    }
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[is_register $inst]} {
        return [expr {[file tail $name] eq "SI" ? "scan_in" : "register"}]
    }
    return logic
}

proc hold_class {inst} {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]] 0]
    if {$path eq ""} {
        return [list "" "" ""]
    }
    set start [pin_kind [get_property $path startpoint]]
    set end [pin_kind [get_property $path endpoint]]
    set detail [format "%s %s %.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    if {$end eq "macro"} {
        return [list hold_macro $detail]
    }
    if {$start eq "port" || $end eq "port"} {
        return [list hold_port $detail]
    }
    if {$end eq "scan_in" && $start eq "register"} {
        return [list hold_shift $detail]
    }
    if {$end in {register scan_in} && $start in {register macro}} {
        return [list hold_functional $detail]
    }
    return [list "" $detail]
}

# every cell that the flow inserted, by cause
set classes {
    port_buffer "port buffers"
    placement_repair "repair within global placement"
    design_repair "slew, capacitance and fanout repair"
    setup_repair "setup repair"
    hold_functional "hold, functional paths"
    hold_shift "hold, shift paths"
    hold_macro "hold, macro inputs"
    hold_port "hold, ports"
    scan_enable "scan enable tree"
}
set counts {}
set areas {}
foreach class [concat [dict keys $classes] clock scan_out spare synthesis] {
    dict set counts $class 0
    dict set areas $class 0.0
}
set unclassified {}
set details {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set name [$inst getName]
    set class ""
    if {[dict exists $clock_cells $name]} {
        set class clock
    } elseif {[string match scan_out_buffer_* $name]} {
        set class scan_out
    } elseif {[string match scan_en_tree_* $name]} {
        set class scan_enable
    } elseif {[string match spare_* $name]} {
        set class spare
    } elseif {[$inst getSourceType] ne "TIMING"} {
        set class synthesis
    } elseif {[regexp {^(input|output)\d+$} $name]} {
        set class port_buffer
    } elseif {[regexp {^(load_slew|max_cap|max_length|fanout|split|wire)\d+$} $name]} {
        set class design_repair
    } elseif {[regexp {^rebuffer\d+$} $name]} {
        set class [expr {[dict exists $placed $name] ? "placement_repair" : "setup_repair"}]
    } elseif {[regexp {^(remap|clone|gain)\d+$} $name]} {
        set class setup_repair
    } elseif {[regexp {^(hold\d+|eco_hold_\d+_\d+)$} $name]} {
        lassign [hold_class $inst] class detail
        lappend details "$name $class $detail"
    }
    if {$class eq ""} {
        lappend unclassified "$name [[$inst getMaster] getName]"
        continue
    }
    set master [$inst getMaster]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# cells of each class in the census of a reference release
set reference {}
set reference_file [expr {[info exists ::env(CENSUS_REFERENCE)] ? $::env(CENSUS_REFERENCE) : ""}]
if {$reference_file ne ""} {
    set stream [open $reference_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^([^0-9]*[^0-9 ])\s+([0-9]+)\s+[0-9.]+} $line -> title cells]} {
            dict set reference $title $cells
        }
    }
    close $stream
    if {![dict exists $reference "inserted by the flow"]} {
        utl::error FLW 965 "census: $reference_file holds no census table"
    }
}

# table
proc census_row {title cells area} {
    set row [format "%-40s %7d %10.1f" $title $cells $area]
    if {[dict size $::reference]} {
        if {[dict exists $::reference $title]} {
            set before [dict get $::reference $title]
            append row [format " %9d %+7d" $before [expr {$cells - $before}]]
        } else {
            append row [format " %9s %7s" - -]
        }
    }
    return $row
}

set stream [open $::env(CENSUS_TABLE) w]
puts $stream "database $::env(CENSUS_DB)"
if {[dict size $reference]} {
    puts $stream "reference $reference_file"
    puts $stream [format "%-40s %7s %10s %9s %7s" class cells "area um2" reference change]
} else {
    puts $stream [format "%-40s %7s %10s" class cells "area um2"]
}
set total 0
set total_area 0.0
dict for {class title} $classes {
    puts $stream [census_row $title [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $stream [census_row "inserted by the flow" $total $total_area]
foreach {class title} {clock "clock tree (not counted)" scan_out "scan output buffers (not counted)" \
        spare "spare buffers and inverters (not counted)" synthesis "synthesis (not counted)"} {
    puts $stream [census_row $title [dict get $counts $class] [dict get $areas $class]]
}
close $stream
set stream [open [file rootname $::env(CENSUS_TABLE)]_hold.txt w]
puts $stream [join $details \n]
close $stream

if {[llength $unclassified]} {
    utl::error FLW 964 "census: [llength $unclassified] inserted buffers in no class, first [lrange $unclassified 0 9]"
}

# classes that may not grow beyond the reference's count
set bounds [expr {[info exists ::env(CENSUS_BOUNDS)] ? $::env(CENSUS_BOUNDS) : ""}]
set over {}
foreach class $bounds {
    if {![dict exists $classes $class]} {
        utl::error FLW 966 "census: no class named $class"
    }
    set title [dict get $classes $class]
    if {![dict exists $reference $title]} {
        lappend over "$title has no reference count"
    } elseif {[dict get $counts $class] > [dict get $reference $title]} {
        lappend over "$title [dict get $counts $class] over the reference's [dict get $reference $title]"
    }
}
if {[llength $over]} {
    utl::error FLW 967 "census: [join $over {, }]"
}
utl::report "census: $total inserted buffers, [format %.1f $total_area] um2, written to $::env(CENSUS_TABLE)"

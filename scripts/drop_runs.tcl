suppress_message STA 1212

# both corners, as the flow's final report loads them, because the fast Liberty moves the
# slow corner's power of some cells
define_corners slow fast
foreach lib $::env(DROP_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(DROP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]
source $::env(DROP_LAYER_RC)
foreach corner_name {slow fast} {
    read_spef -corner $corner_name $::env(DROP_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::find_corner slow]
set folder $::env(DROP_DIR)
set supplies $::env(DROP_SUPPLIES)
set supply_voltage [lindex $supplies 1]

# feed points
# straps: a source every strap width along each M9 strap, as the flow's own check has it.
# bumps: a square array that alternates VDD and VSS. Each bump is centred on the nearest M9
# strap of its net and feeds the part of it under its pad, because the database holds no
# layer above M9 to spread it.
set top_layer [[[ord::get_db] getTech] findLayer M9]
foreach {net_name voltage} $supplies {
    set straps($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $top_layer} {
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$straps($net_name) eq {}} {
        error "drop runs: net $net_name has no M9 strap"
    }

    set stream [open $folder/straps_$net_name.csv w]
    foreach strap $straps($net_name) {
        lassign $strap x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        for {set y [expr {$y0 + $width / 2}]} {$y <= $y1} {incr y $width} {
            puts $stream [format "%.3f, %.3f, %.3f, %s" [expr {($x0 + $x1) / 2.0 / $dbu}] \
                [expr {double($y) / $dbu}] [expr {double($width) / $dbu}] $voltage]
        }
    }
    close $stream
}

set pitch [expr {round($::env(DROP_BUMP_PITCH) * $dbu)}]
set die [$block getDieArea]
set nets [dict keys $supplies]
foreach net_name $nets {
    set bumps($net_name) 0
    set bump_files($net_name) [open $folder/bumps_$net_name.csv w]
}
for {set row 0} {[$die yMin] + ($row + 0.5) * $pitch < [$die yMax]} {incr row} {
    set y [expr {[$die yMin] + round(($row + 0.5) * $pitch)}]
    for {set column 0} {[$die xMin] + ($column + 0.5) * $pitch < [$die xMax]} {incr column} {
        set x [expr {[$die xMin] + round(($column + 0.5) * $pitch)}]
        set net_name [lindex $nets [expr {($row + $column) % 2}]]
        set best {}
        foreach strap $straps($net_name) {
            lassign $strap x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
            if {$y >= $y0 && $y <= $y1 && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance [expr {($x0 + $x1) / 2}]]
            }
        }
        if {$best eq {}} {
            continue
        }
        puts $bump_files($net_name) [format "%.3f, %.3f, %.3f, %s" [expr {[lindex $best 1] / double($dbu)}] \
            [expr {double($y) / $dbu}] $::env(DROP_BUMP_SIZE) [dict get $supplies $net_name]]
        incr bumps($net_name)
    }
}
foreach net_name $nets {
    close $bump_files($net_name)
    if {$bumps($net_name) == 0} {
        error "drop runs: no bump lands on net $net_name"
    }
    utl::report "drop runs: $bumps($net_name) bumps on $net_name at $::env(DROP_BUMP_PITCH) um pitch"
}

# macro figures
set macros {}
foreach {master figure} $::env(DROP_MACRO_POWER) {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {$cells eq {}} {
        error "drop runs: no instance of $master"
    }
    foreach cell $cells {
        lappend macros $cell $figure
    }
}

# workload activity
# each line of the file sets one pin or port, named with dots for the hierarchy and without
# escapes, to a density in transitions per second and a duty
proc read_workload {file_name} {
    set stream [open $file_name]
    set activity [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^set "[^(]*\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            dict set activity [subst -nocommands -novariables $name] [list $density $duty]
        }
    }
    close $stream
    return $activity
}

proc annotate_workload {activity} {
    set per_unit [sta::time_ui_sta 1.0]
    set matched 0
    set missing {}
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
            incr matched
        } elseif {![$pin is_pwr_gnd] && [get_nets -quiet -of_objects $pin] ne {}} {
            lappend missing [get_full_name $pin]
        }
    }
    foreach port [all_inputs] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
            incr matched
        }
    }
    utl::report "drop runs: workload activity on $matched of [dict size $activity] named pins and ports"
    return $missing
}

# one run: both supplies from one set of sources, with the macros' powers set for the run
proc drop_run {name activity macro_power feed} {
    global macros corner folder supplies supply_voltage results
    set total [lindex [sta::design_power $corner] 3]
    foreach {cell figure} $macros {
        set power [lindex [sta::instance_power $cell $corner] 3]
        if {$macro_power eq "specification"} {
            set power [expr {$power + $figure}]
            set total [expr {$total + $figure}]
        }
        set_pdnsim_inst_power -inst [get_full_name $cell] -power $power -corner slow
    }
    set row [list $name $activity $macro_power $feed [format %.1f [expr {1e3 * $total}]]]
    set places {}
    foreach {net_name voltage} $supplies {
        set voltages $folder/${name}_$net_name.csv
        file delete $voltages
        analyze_power_grid -net $net_name -corner slow -vsrc $folder/${feed}_$net_name.csv \
            -voltage_file $voltages
        set stream [open $voltages]
        gets $stream
        set worst {}
        while {[gets $stream line] >= 0} {
            lassign [split $line ,] instance - - x y volts
            set drop [expr {abs($voltage - $volts)}]
            if {$worst eq {} || $drop > [lindex $worst 0]} {
                set worst [list $drop $instance $x $y]
            }
        }
        close $stream
        if {$worst eq {}} {
            error "drop runs: run $name wrote no voltage on $net_name"
        }
        lassign $worst drop instance x y
        lappend row [format %.2f [expr {100.0 * $drop / $supply_voltage}]]
        lappend places [format "%s (%.1f, %.1f)" $instance $x $y]
    }
    lappend row {*}$places
    dict set results $name $row
    utl::report "drop runs: $row"
}

# runs
# the default activity runs go first, since the workload's annotation is not taken back
set results [dict create]
set order {flow workload macros_liberty feed_bumps workload_liberty workload_bumps}
drop_run flow default specification straps
drop_run macros_liberty default liberty straps
drop_run feed_bumps default specification bumps

set missing [annotate_workload [read_workload $::env(DROP_ACTIVITY)]]
if {$missing ne {}} {
    error "drop runs: [llength $missing] connected pins have no workload activity, such as [lrange $missing 0 4]"
}
drop_run workload workload specification straps
drop_run workload_liberty workload liberty straps
drop_run workload_bumps workload specification bumps

# table
set table [open $::env(DROP_TABLE) w]
puts $table "static drop at the slow corner of [file normalize $::env(DROP_DB)]"
puts $table "bumps: $::env(DROP_BUMP_SIZE) um pads at $::env(DROP_BUMP_PITCH) um pitch, VDD and VSS alternating"
puts $table "every figure is an estimate, because the macros have typical-only models"
puts $table [format "%-17s %-9s %-14s %-7s %8s %6s %6s  %-44s %s" run activity "macro power" feed "power mW" \
    "VDD %" "VSS %" "worst VDD instance (x, y um)" "worst VSS instance (x, y um)"]
foreach name $order {
    if {![dict exists $results $name] || [llength [dict get $results $name]] != 9} {
        error "drop runs: run $name has no figures"
    }
    puts $table [format "%-17s %-9s %-14s %-7s %8s %6s %6s  %-44s %s" {*}[dict get $results $name]]
}
close $table

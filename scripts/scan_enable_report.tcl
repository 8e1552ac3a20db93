foreach name {SCAN_ENABLE_DB SCAN_ENABLE_SPEF SCAN_ENABLE_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "scan enable report: no file at [expr {[info exists ::env($name)] ? $::env($name) : "\$$name"}]"
    }
}
set mode $::env(SCAN_ENABLE_MODE)
set port_name $::env(SCAN_ENABLE_PORT)

foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_ENABLE_DB)
read_spef $::env(SCAN_ENABLE_SPEF)

# times count from the ports, as in the hand-off views, so the ports keep no driving cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(SCAN_ENABLE_SDC)

# the enable is released from its case constant and timed from its port, one clock at a time;
# every other constant of the mode stays
set port [get_ports -quiet $port_name]
if {![llength $port]} {
    error "scan enable report: no port $port_name"
}
catch {unset_case_analysis $port}

# scan flops and clock gates, with the pins that may carry the enable
set candidates {}
foreach {kind pattern pins} {flop SDF* {SE} gate ICG* {SE ENA}} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern" *] {
        # spare flops have their enable tied
        if {[string match spare_* [get_full_name $cell]]} {
            continue
        }
        dict set candidates [get_full_name $cell] [list $kind [lmap pin $pins {
            get_full_name [get_pins -of_objects $cell -filter "name == $pin"]
        }]]
    }
}

# endpoint lines of report_checks -format end: pin (cell) required arrival slack
proc endpoints {port clock side} {
    with_output_to_variable text {
        report_checks -from $port -path_delay $side -format end -digits 2 \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set found {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+_delay/\S+ group (\S+)} $line -> group]} {
            set inside [expr {$group eq $clock}]
        } elseif {$inside && [regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} \
                $line -> pin required arrival slack]} {
            dict set found $pin [list $required $arrival]
        }
    }
    return $found
}

# clock arrival at a register's clock pin, early and late
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 2 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "scan enable report: no rising $clock at $pin"
    }
    return [list $early $late]
}

set timed {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    catch {unset_input_delay -clock $clock $port}
    set_input_delay 0 -clock $clock $port
    set late [endpoints $port $clock_name max]
    set early [endpoints $port $clock_name min]
    dict for {pin times} $late {
        set cell [file dirname $pin]
        if {![dict exists $candidates $cell] || $pin ni [lindex [dict get $candidates $cell] 1]
                || ![dict exists $early $pin]} {
            continue
        }
        lassign $times setup_required arrival_max
        lassign [dict get $early $pin] hold_required arrival_min
        set kind [lindex [dict get $candidates $cell] 0]
        set clock_pin [get_pins -of_objects [get_cells $cell] -filter "name == CLK"]
        lassign [clock_arrival $clock_pin $clock_name] clock_early clock_late
        # window the enable must keep around an edge at the clock port: settled this long
        # before it, and held this long after it
        set before [expr {$arrival_max - ($setup_required - $period)}]
        set after [expr {$hold_required - $arrival_min}]
        dict set timed $pin [list $clock_name $kind $arrival_max $arrival_min $clock_early $clock_late $before $after]
    }
    unset_input_delay -clock $clock $port
}

set reached {}
dict for {pin row} $timed {
    dict set reached [file dirname $pin] 1
}
set unreached {}
foreach cell [dict keys $candidates] {
    if {![dict exists $reached $cell]} {
        lappend unreached $cell
    }
}
if {![dict size $timed]} {
    error "scan enable report: $port_name reaches no scan enable pin in mode $mode"
}

# worst of one field over a set of pins: value and pin
proc worst {rows index function} {
    set best ""
    dict for {pin row} $rows {
        set value [lindex $row $index]
        if {$best eq "" || [expr {$function eq "max" ? $value > $best : $value < $best}]} {
            set best $value
            set where $pin
        }
    }
    return [list $best $where]
}

set report [open $::env(SCAN_ENABLE_FILE) w]
puts $report "$port_name at the slow corner, mode $mode, from [file tail $::env(SCAN_ENABLE_DB)] and [file tail $::env(SCAN_ENABLE_SPEF)]"
puts $report "times in ps from the clock edge at the clock port, ports undriven; the enable changes at its port at that edge"
puts $report "scan flops and clock gates reached: [dict size $reached] of [dict size $candidates]"
foreach pin [lrange $unreached 0 9] {
    puts $report "not reached: $pin"
}
puts $report ""
puts $report [format "%-6s %6s %6s %9s %9s %9s %9s %9s %9s" domain flops gates latest earliest clock_min clock_max before after]
set domains {}
dict for {pin row} $timed {
    dict set domains [lindex $row 0] $pin $row
}
foreach clock_name [lsort [dict keys $domains]] {
    set rows [dict get $domains $clock_name]
    set flops [llength [lsearch -all -index 1 [dict values $rows] flop]]
    set gates [llength [lsearch -all -index 1 [dict values $rows] gate]]
    puts $report [format "%-6s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock_name $flops $gates \
        [lindex [worst $rows 2 max] 0] [lindex [worst $rows 3 min] 0] \
        [lindex [worst $rows 4 min] 0] [lindex [worst $rows 5 max] 0] \
        [lindex [worst $rows 6 max] 0] [lindex [worst $rows 7 max] 0]]
}
puts $report ""
foreach clock_name [lsort [dict keys $domains]] {
    set rows [dict get $domains $clock_name]
    foreach {label index function} {latest 2 max earliest 3 min before 6 max after 7 max} {
        lassign [worst $rows $index $function] value pin
        puts $report [format "%-6s %-9s %9.1f  %s" $clock_name $label $value $pin]
    }
}
close $report

utl::report "scan enable report: mode $mode, [dict size $reached] of [dict size $candidates] scan flops and clock gates reached"
if {[llength $unreached]} {
    error "scan enable report: $port_name reaches no enable pin of [llength $unreached] scan flops and clock gates in mode $mode"
}

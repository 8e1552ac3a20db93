# worst setup and hold through each net that a change touches, at one corner
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PATHS_LAYER_RC)
read_spef $::env(PATHS_SPEF)

set stream [open $::env(PATHS_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {![llength $names]} {
    error "revision paths: no net in $::env(PATHS_NETS)"
}

set block [ord::get_db_block]
set output [open $::env(PATHS_FILE) w]
foreach name $names {
    # a net that is not in this database, such as a new one in the release before, reads '-'
    if {[$block findNet $name] eq "NULL"} {
        puts $output [format "%-28s %9s %9s" $name - -]
        continue
    }
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        error "revision paths: net $name has no driving pin"
    }
    if {[regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]]} {
        puts $output [format "%-28s %9s %9s" $name tie tie]
        continue
    }
    set figures {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through $driver -path_delay $delay] 0]
        if {$path eq ""} {
            error "revision paths: no $delay path through $name"
        }
        lappend figures [format "%.1f" [expr {[get_property $path slack]}]]
    }
    puts $output [format "%-28s %9s %9s" $name {*}$figures]
}
close $output
utl::report "revision paths: [llength $names] nets"

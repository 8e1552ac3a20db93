foreach name {READ_NETLIST READ_SPEF READ_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "views read: no file at [expr {[info exists ::env($name)] ? $::env($name) : "\$$name"}]"
    }
}
set view $::env(READ_SDC)
set started [clock seconds]

# as a top reads the hand-off: one corner's Liberty, the netlist, its parasitics and the view
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_DESIGN)
read_spef $::env(READ_SPEF)
read_sdc $view

# endpoints that the view leaves unconstrained on purpose, each on a comment line of its own
set reasoned {}
set file [open $view]
while {[gets $file line] >= 0} {
    if {[regexp {^# unconstrained (\S+)$} $line -> pin]} {
        dict set reasoned $pin 1
    }
}
close $file

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set announced 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> announced]} {
        continue
    } elseif {[regexp {^  (\S+)$} $line -> pin]} {
        lappend unconstrained $pin
    } elseif {[string trim $line] ne ""} {
        error "views read: unparsed line of check_setup: $line"
    }
}
if {[llength $unconstrained] != $announced} {
    error "views read: check_setup announced $announced unconstrained endpoints and listed [llength $unconstrained]"
}
set unreasoned {}
foreach pin $unconstrained {
    if {![dict exists $reasoned $pin]} {
        lappend unreasoned $pin
    }
}

foreach side {max min} {
    set slack($side) [worst_slack -$side]
    if {![string is double -strict $slack($side)] || abs($slack($side)) > 1e6} {
        error "views read: no $side path timed, worst slack $slack($side)"
    }
    set slack($side) [format %.2f $slack($side)]
}

set lines [list \
    "view [file tail $view] with [llength $::env(READ_LIBS)] Liberty files from [file tail [lindex $::env(READ_LIBS) 0]]" \
    "unconstrained endpoints [llength $unconstrained], [llength $unreasoned] of them without a reason in the view"]
foreach pin [lrange $unreasoned 0 9] {
    lappend lines "  $pin"
}
lappend lines "worst setup slack $slack(max) ps" "worst hold slack $slack(min) ps" \
    "read in [expr {[clock seconds] - $started}] s"
set report [open $::env(READ_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $unreasoned] || $slack(max) < 0 || $slack(min) < 0} {
    error "views read: [file tail $view] leaves [llength $unreasoned] endpoints unconstrained without a reason,\
        worst setup $slack(max) ps, worst hold $slack(min) ps"
}

# the release script as it stands, with two additions to its synthesis step: the choices of an
# earlier run (SYNTH_LIKE) steer every operator that did not change, and this run's own choices
# are written beside the netlist
set like [expr {[info exists env(SYNTH_LIKE)] ? $env(SYNTH_LIKE) : ""}]
rename synthesize synthesize_release

proc synthesize {args} {
    global like
    if {$like ne ""} {
        lappend args -like $like
    }
    synthesize_release {*}$args
    report_choices > [lindex $::argv 0]/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]

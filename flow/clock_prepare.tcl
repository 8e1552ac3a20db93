set block [ord::get_db_block]

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked apart
# from their registers, so their clock pins leave the clock nets here and
# join the register trees once these are built (clock_finish.tcl)
set ::macro_clock_pins {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::macro_clock_pins [list $iterm [get_name $clock]]
            }
        }
    }
}
foreach pin $::macro_clock_pins {
    [lindex $pin 0] disconnect
}
utl::report "clock: [llength $::macro_clock_pins] macro clock pins held off the trees"

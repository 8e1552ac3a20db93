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

# macro clock pins behind a clock gate
# with MACRO_CLOCK_GATES, a gate that clocks only macro pins leaves the tree like a macro pin, and
# its clock input joins the tree in clock_finish.tcl, as far up as the macros' lead needs
set ::gated_macro_pins {}
if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)} {
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set pins {}
                set others 0
                foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {[$load getInst] eq $gate} {
                        continue
                    }
                    if {[[[$load getInst] getMaster] isBlock]} {
                        lappend pins $load
                    } else {
                        incr others
                    }
                }
                if {[llength $pins] == 0} {
                    continue
                }
                if {$others} {
                    utl::error FLW 943 "[$gate getName] clocks macro pins and $others other pins"
                }
                lappend ::gated_macro_pins [list $iterm [get_name $clock] $pins]
            }
        }
    }
    foreach item $::gated_macro_pins {
        [lindex $item 0] disconnect
    }
    utl::report "clock: [llength $::gated_macro_pins] gates of macro clock pins held off the trees"
}

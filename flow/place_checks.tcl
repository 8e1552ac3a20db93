read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set failures 0

# every query of the constraints must find something
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            incr ::unmatched
            utl::warn FLW 951 "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename original_$command $command
}
if {$::unmatched} {
    incr failures
}

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
    incr failures
}

# macros fixed inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 952 "macro [$inst getName] is not fixed inside the core"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::warn FLW 953 "macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
}

# every supply net in one piece, reaching every cell
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![check_power_grid -net [$net getName]]} {
        incr failures
    }
}

if {$failures} {
    utl::error FLW 950 "placement checks: $failures failed"
}
utl::report "placement checks passed"

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps, taps and fill leave this session
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        odb::dbInst_destroy $inst
    }
}

set stream [open $::env(PICTURE_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
set dbu [$block getDbUnitsPerMicron]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "revision picture: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_low [expr {min($x_low, [$box xMin] / double($dbu))}]
        set y_low [expr {min($y_low, [$box yMin] / double($dbu))}]
        set x_high [expr {max($x_high, [$box xMax] / double($dbu))}]
        set y_high [expr {max($y_high, [$box yMax] / double($dbu))}]
    }
}

# everything but the changed nets' wires and cells leaves the session, so that the picture can be laid
# over the layout's
set keep {}
foreach name $names {
    dict set keep $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        dict set keep [[$iterm getInst] getName] 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# the whole die, then the changed nets' region with a margin
save_image -width $::env(PICTURE_WIDTH) -display_option {{Shape Types/Pins} false} $::env(PICTURE_FILE)
set margin 5
save_image -width $::env(PICTURE_WIDTH) -display_option {{Shape Types/Pins} false} \
    -area [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] \
    [file rootname $::env(PICTURE_FILE)]_area.png

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells that the ECO added, with the macros for orientation; everything else and all wiring
# leave this session, so the new logic stands out against the empty core
set stream [open $::env(PICTURE_CELLS)]
set added {}
foreach name [split [string trim [read $stream]] \n] {
    dict set added $name 1
}
close $stream
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $added [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width $::env(PICTURE_WIDTH) -display_option {{Shape Types/Pins} false} $::env(PICTURE_FILE)

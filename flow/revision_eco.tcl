source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# every cell keeps its master, name and place: only pins change nets
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}

# the change as connections of spare cells, with names as synthesis wrote them
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_iterm {name pin} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1101 "revision: no cell $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1102 "revision: $name has no pin $pin"
    }
    return $iterm
}

set stream [open $::env(REVISION_SPARES)]
set lines [split [read $stream] \n]
close $stream

# nets named by a pin are taken before any pin moves
set edits {}
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^connect (\S+) (\w+) net (\w+)$} $line -> name pin net_name]} {
        lappend edits [list [find_iterm $name $pin] new $net_name]
    } elseif {[regexp {^connect (\S+) (\w+) from (\S+)/(\w+)$} $line -> name pin from_name from_pin]} {
        set net [[find_iterm $from_name $from_pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1103 "revision: $from_name/$from_pin is on no net"
        }
        lappend edits [list [find_iterm $name $pin] old $net]
    } else {
        utl::error FLW 1104 "revision: cannot read '$line'"
    }
}

# spare inputs leave their tie nets and the changed registers their old data nets
set touched {}
set cut {}
foreach edit $edits {
    lassign $edit iterm kind target
    set old_net [$iterm getNet]
    if {$kind eq "new"} {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $target]
            $net setSigType SIGNAL
        }
    } else {
        set net $target
    }
    # spare cells are kept from repair, and stay so once they are wired
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets_kept {}
    foreach other [list $old_net $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            lappend nets_kept $other
            $other setDoNotTouch 0
        }
    }
    if {$old_net ne "NULL"} {
        if {$old_net eq $net} {
            utl::error FLW 1105 "revision: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is already on [$net getName]"
        }
        dict set cut [$old_net getName] $old_net
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    foreach other $nets_kept {
        $other setDoNotTouch 1
    }
    dict set touched [$net getName] $net
}

foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
        utl::error FLW 1106 "revision: [$inst getName] changed"
    }
}
if {[dict size $cells] != [llength [$block getInsts]]} {
    utl::error FLW 1107 "revision: the number of cells changed"
}

# a net that lost a pin is routed again whole
dict for {name net} $cut {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "revision: [dict size $touched] nets change, [dict size $cut] of them lose a pin"

# new nets and nets that lost a pin are routed whole and keep to the change's layers; a tapped net
# keeps its wires and gains a branch
set rerouted {}
dict for {name net} $touched {
    if {[dict exists $cut $name] || [$net getWire] eq "NULL"} {
        lappend rerouted $name
    }
}
foreach {file names} [list revision_nets.txt [lsort [dict keys $touched]] revision_rerouted.txt [lsort $rerouted]] {
    set stream [open $::env(RESULTS_DIR)/$file w]
    puts $stream [join $names \n]
    close $stream
}
write_def $::env(RESULTS_DIR)/6_1_edit.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# lowest horizontal and vertical layers from the macro pin layer up
set macro_pin_level 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $macro_pin_level} {
                    set macro_pin_level $level
                }
            }
        }
    }
}
set horizontal ""
set vertical ""
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $macro_pin_level} {
        continue
    }
    if {$horizontal eq "" && [$layer getDirection] eq "HORIZONTAL"} {
        set horizontal $layer
    }
    if {$vertical eq "" && [$layer getDirection] eq "VERTICAL"} {
        set vertical $layer
    }
}
utl::report "pins: [$horizontal getName] on the west and east edges, [$vertical getName] on the north edge"

# ports by the port table
set west_band {}
set feedthrough_out {}
set feedthrough_in {}
set line_south {}
set line_north {}
set middle {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^host_data(\d)\[(\d+)\]$} $name -> lane bit]} {
        set rank [expr {$bit < 50 ? $bit : $bit + 2}]
        dict lappend west_band $lane [list $rank $name]
    } elseif {[regexp {^lclk(\d)$} $name -> lane]} {
        dict lappend west_band $lane [list 50 $name]
    } elseif {[regexp {^lane_rst_n(\d)$} $name -> lane]} {
        dict lappend west_band $lane [list 51 $name]
    } elseif {[regexp {^ft_out\[(\d+)\]$} $name -> bit]} {
        lappend feedthrough_out [list $bit $name]
    } elseif {[regexp {^ft_in\[(\d+)\]$} $name -> bit]} {
        lappend feedthrough_in [list $bit $name]
    } elseif {[regexp {^line_data0\[(\d+)\]$} $name -> bit]} {
        lappend line_south [list $bit $name]
    } elseif {[regexp {^line_data1\[(\d+)\]$} $name -> bit]} {
        lappend line_north [list $bit $name]
    } elseif {[regexp {^cfg_in_data\[(\d+)\]$} $name -> bit]} {
        lappend middle [list $bit $name]
    } elseif {[regexp {^cfg_out_data\[(\d+)\]$} $name -> bit]} {
        lappend middle [list [expr {100 + $bit}] $name]
    } elseif {$name in {cfg_in_valid cfg_in_ready core_rst_n cclk line_valid cfg_out_ready cfg_out_valid}} {
        lappend middle [list [expr {32 + [lsearch {cfg_in_valid cfg_in_ready core_rst_n cclk line_valid cfg_out_ready cfg_out_valid} $name]}] $name]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit]} {
        set rank [expr {2 * $bit + ($kind eq "out") + ($bit >= 8 ? 2 : 0)}]
        lappend north [list $rank $name]
    } elseif {$name in {scan_en scan_mode}} {
        lappend north [list [expr {$name eq "scan_en" ? 16 : 17}] $name]
    } else {
        utl::error FLW 911 "port $name is not in the port table"
    }
}

# every other track at most, so that neighbouring pins keep a free track between them
proc claim_track {used_name origin count step ideal} {
    upvar 1 $used_name used
    set nearest [expr {round(double($ideal - $origin) / $step)}]
    for {set distance 0} {$distance < $count} {incr distance} {
        foreach index [list [expr {$nearest + $distance}] [expr {$nearest - $distance}]] {
            if {$index < 1 || $index >= $count - 1} {
                continue
            }
            if {[info exists used($index)] || [info exists used([expr {$index - 1}])] || [info exists used([expr {$index + 1}])]} {
                continue
            }
            set used($index) 1
            return [expr {$origin + $index * $step}]
        }
    }
    utl::error FLW 912 "no free track near $ideal"
}

proc place_edge_pin {name layer edge position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$layer getWidth]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set length [expr {2 * int(ceil($length / 2.0))}]
    switch $edge {
        west {
            set location [list [expr {[$die xMin] + $length / 2}] $position]
            set size [list $length $width]
        }
        east {
            set location [list [expr {[$die xMax] - $length / 2}] $position]
            set size [list $length $width]
        }
        north {
            set location [list $position [expr {[$die yMax] - $length / 2}]]
            set size [list $width $length]
        }
    }
    place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
        -location [lmap value $location {expr {double($value) / $dbu}}] \
        -pin_size [lmap value $size {expr {double($value) / $dbu}}]
}

# a later build keeps the pins of an earlier layout: each pin on the track nearest the same share of its
# edge, which keeps the order and a free track between neighbours, since the outline only grows
if {[info exists ::env(PINS_REFERENCE)]} {
    set stream [open $::env(PINS_REFERENCE)]
    set text [read $stream]
    close $stream
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> old_lx old_ly old_ux old_uy]} {
        utl::error FLW 914 "pins: no outline in $::env(PINS_REFERENCE)"
    }
    set old_pins {}
    foreach {-> name x y} [regexp -all -inline {\n\s*- (\S+) \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text] {
        dict set old_pins $name [list $x $y]
    }
    set row_grid [$block findTrackGrid $horizontal]
    lassign [$row_grid getGridPatternY 0] y_origin y_count y_step
    set column_grid [$block findTrackGrid $vertical]
    lassign [$column_grid getGridPatternX 0] x_origin x_count x_step
    set x_scale [expr {double([$die dx]) / ($old_ux - $old_lx)}]
    set y_scale [expr {double([$die dy]) / ($old_uy - $old_ly)}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $old_pins $name]} {
            utl::error FLW 915 "pins: port $name has no place in $::env(PINS_REFERENCE)"
        }
        lassign [dict get $old_pins $name] x y
        if {$x - $old_lx < $dbu || $old_ux - $x < $dbu} {
            set index [expr {round(($old_ly + ($y - $old_ly) * $y_scale - $y_origin) / double($y_step))}]
            set edge [expr {$x - $old_lx < $dbu ? "west" : "east"}]
            place_edge_pin $name $horizontal $edge [expr {$y_origin + $index * $y_step}]
        } elseif {$old_uy - $y < $dbu} {
            set index [expr {round(($old_lx + ($x - $old_lx) * $x_scale - $x_origin) / double($x_step))}]
            place_edge_pin $name $vertical north [expr {$x_origin + $index * $x_step}]
        } else {
            utl::error FLW 916 "pins: port $name of $::env(PINS_REFERENCE) lies on no west, east or north edge"
        }
    }
    utl::report "pins: [dict size $old_pins] places scaled from $::env(PINS_REFERENCE)"
    return
}

set row_grid [$block findTrackGrid $horizontal]
lassign [$row_grid getGridPatternY 0] y_origin y_count y_step
set column_grid [$block findTrackGrid $vertical]
lassign [$column_grid getGridPatternX 0] x_origin x_count x_step
array set west_used {}
array set east_used {}
array set north_used {}
set core_ly [$core yMin]
set core_height [$core dy]

# feedthrough: bit k at the same height on both edges, spread over the full height
set feedthrough_out [lsort -integer -index 0 $feedthrough_out]
set feedthrough_in [lsort -integer -index 0 $feedthrough_in]
set bits [llength $feedthrough_out]
if {$bits != [llength $feedthrough_in]} {
    utl::error FLW 913 "feedthrough buses differ in width"
}
foreach out $feedthrough_out in $feedthrough_in {
    set ideal [expr {$core_ly + ([lindex $out 0] + 0.5) * $core_height / $bits}]
    set y [claim_track west_used $y_origin $y_count $y_step $ideal]
    set east_used([expr {($y - $y_origin) / $y_step}]) 1
    place_edge_pin [lindex $out 1] $horizontal west $y
    place_edge_pin [lindex $in 1] $horizontal east $y
}

# host lanes, lane clock and reset: lane i in band i from the south
set band_height [expr {$core_height / 4.0}]
dict for {lane pins} $west_band {
    set pins [lsort -integer -index 0 $pins]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set ideal [expr {$core_ly + $lane * $band_height + ($index + 0.5) * $band_height / $count}]
        place_edge_pin [lindex $pin 1] $horizontal west [claim_track west_used $y_origin $y_count $y_step $ideal]
        incr index
    }
}

# configuration, core clock and reset at mid-height, line words in their halves
set middle_height [expr {24.0 * $dbu}]
set middle_low [expr {$core_ly + ($core_height - $middle_height) / 2}]
foreach {group low high} [list \
        $line_south $core_ly $middle_low \
        $middle $middle_low [expr {$middle_low + $middle_height}] \
        $line_north [expr {$middle_low + $middle_height}] [expr {$core_ly + $core_height}]] {
    set group [lsort -integer -index 0 $group]
    set count [llength $group]
    set index 0
    foreach pin $group {
        set ideal [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
        place_edge_pin [lindex $pin 1] $horizontal east [claim_track east_used $y_origin $y_count $y_step $ideal]
        incr index
    }
}

# scan ports along the north edge, chain by chain from the west
set north [lsort -integer -index 0 $north]
set count [llength $north]
set index 0
foreach pin $north {
    set ideal [expr {[$core xMin] + ($index + 0.5) * [$core dx] / $count}]
    place_edge_pin [lindex $pin 1] $vertical north [claim_track north_used $x_origin $x_count $x_step $ideal]
    incr index
}

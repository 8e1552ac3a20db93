set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell and macro area, every plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline at the target utilisation and aspect ratio
# the die is exactly aspect times as tall as wide, and the core lies inside an even margin
set utilisation [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set margin [expr {4 * $row_height}]

# the utilisation target holds for the routed block, so the cells are counted with the growth that trees and repair bring
set growth $::env(FLOORPLAN_CELL_GROWTH)
set core_target [expr {($cell_area * $growth + $macro_area) / $utilisation}]

# spare cells come after placement, so their area is given
if {[info exists ::env(FLOORPLAN_SPARE_AREA)]} {
    set core_target [expr {($cell_area * $growth + $::env(FLOORPLAN_SPARE_AREA) + $macro_area) / $utilisation}]
    utl::report "floorplan: $::env(FLOORPLAN_SPARE_AREA) um2 of spare cells counted"
}
set linear [expr {2 * $margin * (1 + $aspect)}]
set constant [expr {4 * $margin * $margin - $core_target}]
set die_estimate [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]

# a release built into an earlier one's footprint takes that die's width
if {[info exists ::env(FLOORPLAN_DIE_WIDTH)]} {
    utl::report [format "floorplan: die width %s um given, %.3f um at the target" $::env(FLOORPLAN_DIE_WIDTH) $die_estimate]
    set die_estimate $::env(FLOORPLAN_DIE_WIDTH)
}

set core_width [expr {round(($die_estimate - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {round(($core_width + 2 * $margin) * 1000) / 1000.0}]
set die_height [expr {round($aspect * $die_width * 1000) / 1000.0}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]

if {$die_width * $die_height > $::env(FLOORPLAN_DIE_AREA_MAX)} {
    utl::error FLW 931 [format "floorplan: die of %.1f um2 exceeds the frozen outline's %s um2" \
        [expr {$die_width * $die_height}] $::env(FLOORPLAN_DIE_AREA_MAX)]
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)

# the flow initialises the same outline again after this hook
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_lx $core_ly $core_ux $core_uy]

set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
utl::report [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
utl::report [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.2f%% now, %.2f%% with growth %.2f" \
    $die_width $die_height [expr {[$core_box dx] / double($dbu)}] [expr {[$core_box dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}] $growth]

# macros by their place in the hierarchy
set buffer_macros {}
set bank_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_buffer(\d)[./]u_sram_(lo|hi)[./]u_macro$} $name -> lane half]} {
        dict set buffer_macros $lane $half $inst
    } elseif {[regexp {^u_interleaver(\d)[./]u_bank_(near|far)[./]u_macro$} $name -> lane bank]} {
        dict set bank_macros $lane $bank $inst
    } else {
        utl::error FLW 901 "macro $name has no place in the floorplan"
    }
}
if {[dict size $buffer_macros] != 4 || [dict size $bank_macros] != 2} {
    utl::error FLW 902 "expected four elastic buffers and two interleavers with macros"
}

# rows and pin tracks together: the origin goes on the site grid, and the
# macro's signal pins on the tracks of their layer
proc place_macro_on_grid {inst orient x y direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
    set grid [$block findTrackGrid [$box getTechLayer]]
    lassign [$grid getGridPatternY 0] track_origin track_count track_step

    set column [expr {round(($x * $dbu - [$core xMin]) / [$site getWidth])}]
    set row [expr {round(($y * $dbu - [$core yMin]) / [$site getHeight])}]
    set step [expr {$direction eq "down" ? -1 : 1}]
    for {set tries 0} {$tries < 64} {incr tries} {
        set x_dbu [expr {[$core xMin] + $column * [$site getWidth]}]
        set y_dbu [expr {[$core yMin] + $row * [$site getHeight]}]
        if {($y_dbu + $pin_offset - $track_origin) % $track_step == 0} {
            break
        }
        incr row $step
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    return [expr {double($y_dbu) / $dbu}]
}

# orientation that turns the master's signal pins to one side, read from its LEF
proc facing {master side} {
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] + [$box xMax] < [$master getWidth]} {
                    incr west
                } else {
                    incr east
                }
            }
        }
    }
    set pins_west [expr {$west > $east}]
    return [expr {$pins_west == ($side eq "west") ? "R0" : "MY"}]
}

# buffer column: two register files stacked in each lane's band, pins facing east to the read logic
set lane_strip 18.0
set band_height [expr {($core_uy - $core_ly) / 4.0}]
dict for {lane halves} $buffer_macros {
    set low [dict get $halves lo]
    set high [dict get $halves hi]
    set height [expr {[[$low getMaster] getHeight] / double($dbu)}]
    set band_middle [expr {$core_ly + ($lane + 0.5) * $band_height}]
    set orient [facing [$low getMaster] east]
    set low_y [place_macro_on_grid $low $orient $lane_strip [expr {$band_middle - $height}] down]
    place_macro_on_grid $high $orient $lane_strip [expr {$low_y + $height}] up
}

# bank column: pins facing west to the line-side logic, line lane 0 in the south half and line lane 1 in the north half,
# the far bank at the edge and the gap at mid-height left for the configuration port and cclk
set east_channel 15.0
foreach lane {0 1} {
    set far [dict get $bank_macros $lane far]
    set near [dict get $bank_macros $lane near]
    set width [expr {[[$far getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$far getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_ux - $east_channel - $width}]
    set orient [facing [$far getMaster] west]
    if {$lane == 0} {
        set far_y [place_macro_on_grid $far $orient $x $core_ly up]
        place_macro_on_grid $near $orient $x [expr {$far_y + $height}] up
    } else {
        set far_y [place_macro_on_grid $far $orient $x [expr {$core_uy - $height}] down]
        place_macro_on_grid $near $orient $x [expr {$far_y - $height}] down
    }
}

# keep-out ring beside every macro, matching the rows that the tap step cuts
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    utl::report [format "macro %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_edit.def
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/revision_nets.txt]
set changed {}
foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name 1
}
close $stream

# every other net becomes special, its wires fixed shapes that the router must leave as they are
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::report "revision: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

# only the changed nets are routed here, so the layer limit binds them alone; tapped nets lie
# within it already
lassign [split $::env(REVISION_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/7_revision_drc.rpt -verbose 1 -no_timing \
    -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(RESULTS_DIR)/revision_route.def

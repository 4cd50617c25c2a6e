# Routing of the changed nets alone

source flow/settings.tcl

set out $::env(ECO_BUILD)

# Read the connected layout from its DEF: a database read from the DEF takes the held wires below
read_physical
read_def $out/connected.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $out/changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# Hold every other signal net: make it special, with its shapes as special wires, since the router
# otherwise moves neighbours and the clock trunk when it repairs around a new wire
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set box [$via getBBox]
            } else {
                set via [$shape getVia]
                set box [$via getBBox]
            }
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets on the layers of the data nets below the trunk
set route_top $::env(ECO_ROUTE_TOP)
set_routing_layers -signal M2-$route_top
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$route_top 0.25
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_top -verbose 1

write_def $out/scratch_routed.def
puts "eco_route: wrote $out/scratch_routed.def"

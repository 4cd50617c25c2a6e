# Broken copy of the routed layout

set source $::env(CASE_FROM)
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "route_broken: read $source"

# Pick nets and cells in database order, so that the copy is the same for the same layout
proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(NAND2|NOR2|INV)x} [$master getName]]}
}
proc two_pin_net {net} {
    expr {[$net getSigType] eq "SIGNAL" && [$net getITermCount] == 2 && [$net getBTermCount] == 0 && [$net getWire] ne "NULL"}
}
set picked {}
foreach net [$block getNets] {
    if {[two_pin_net $net]} { lappend picked $net }
    if {[llength $picked] == 2} break
}
lassign $picked open_net high_net
set cells [lmap inst [$block getInsts] { expr {[logic_cell $inst] ? $inst : [continue]} }]
lassign [lrange $cells 100 101] moved_cell loose_cell

# Remove the wires of one signal net
odb::dbWire_destroy [$open_net getWire]
puts "route_broken: removed the wires of [$open_net getName]"

# Move one cell 20 sites east, away from its wires
set x [lindex [$moved_cell getLocation] 0]
set y [lindex [$moved_cell getLocation] 1]
$moved_cell setPlacementStatus PLACED
$moved_cell setLocation [expr {$x + 20 * round(0.054 * $dbu)}] $y
puts "route_broken: moved [$moved_cell getName] 20 sites east"

# Disconnect the VDD pin of one cell
[$loose_cell findITerm VDD] disconnect
puts "route_broken: disconnected VDD of [$loose_cell getName]"

# Reroute one signal net as a single M8 segment over its first pin
set box [[lindex [$high_net getITerms] 0] getBBox]
odb::dbWire_destroy [$high_net getWire]
set wire [odb::dbWire_create $high_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 2 * $dbu}] [$box yMin]
$encoder end
puts "route_broken: put [$high_net getName] on M8"

write_db $out_dir/routed.odb
puts "route_broken: wrote $out_dir/routed.odb"

# Check the rules around the moved cell, as the router reports them
set margin [expr {2 * $dbu}]
set cell_box [$moved_cell getBBox]
drt::check_drc -output_file $out_dir/route_drc.rpt \
    -box [list [expr {[$cell_box xMin] - $margin}] [expr {[$cell_box yMin] - $margin}] [expr {[$cell_box xMax] + $margin}] [expr {[$cell_box yMax] + $margin}]]
puts "route_broken: wrote $out_dir/route_drc.rpt"

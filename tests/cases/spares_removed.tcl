# Routed layout without its spare cells

set source $::env(CASE_FROM)
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]
puts "spares_removed: read $source"

# Free the tie nets of the clusters, then remove every spare cell and those nets
set tie_nets [lmap net [$block getNets] { expr {[string match spare_* [$net getName]] ? $net : [continue]} }]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
if {$removed == 0} { error "spares_removed: the layout has no spare cells to remove" }
write_db $out_dir/routed.odb
puts "spares_removed: $removed spare cells and [llength $tie_nets] tie nets removed, wrote $out_dir/routed.odb"

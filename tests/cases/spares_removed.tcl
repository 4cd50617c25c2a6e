# Routed layout without its spare cells

set source $::env(CASE_FROM)
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]
puts "spares_removed: read $source"

# Remove every spare cell and the tie nets of the clusters
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
set nets 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        incr nets
    }
}
if {$removed == 0} { error "spares_removed: the layout has no spare cells to remove" }
write_db $out_dir/routed.odb
puts "spares_removed: $removed spare cells and $nets tie nets removed, wrote $out_dir/routed.odb"

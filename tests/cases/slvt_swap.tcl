# Copy of the routed layout with a third of the cells on SLVT

set source $::env(CASE_FROM)
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]
puts "slvt_swap: read $source"

# Swap every third LVT cell to its SLVT twin, in database order
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.+)_ASAP7_75t_L$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[incr count] % 3} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_swap: swapped $swapped of $count LVT cells to SLVT"

write_db $out_dir/slvt.odb
puts "slvt_swap: wrote $out_dir/slvt.odb"

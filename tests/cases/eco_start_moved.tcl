# Bad start of the counter change: one cell moved by a site

read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set inst [$block findInst {u_regs.overflow$_DFFE_PP_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
write_db $::env(CASE_DIR)/start.odb
puts "eco_start_moved: moved [$inst getName] from $x to [expr {$x + 54}]"

# Copy of the scan-replaced floorplan with a shorter core and a taller die

set source $::env(CASE_FROM)
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]
puts "floorplan_rows: read $source"

# Remove the top 40 rows and pull the core's top edge down to the last row left
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMax] $row }]]
foreach entry [lrange $rows 0 39] {
    odb::dbRow_destroy [lindex $entry 1]
}
set top [lindex $rows 40 0]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $top]
set core [$block getCoreArea]
puts "floorplan_rows: core now [$core dx] x [$core dy] database units"

# Give the die the margins of the first outline, 2.16 um on every side
set die [$block getDieArea]
set grow [expr {round(0.81 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2 * $grow}]]
set die [$block getDieArea]
puts "floorplan_rows: die now [$die dx] x [$die dy] database units"

write_db $out_dir/floorplan.odb
puts "floorplan_rows: wrote $out_dir/floorplan.odb"

# Wires of every net, for the comparison with the start

read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set file [open $::env(WIRES_OUT) w]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Name a via by its layers, bottom to top
set via_names [dict create]
proc via_layers {via} {
    if {[dict exists $::via_names $via]} { return [dict get $::via_names $via] }
    set layers {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [list [$layer getRoutingLevel] [$layer getNumber] [$layer getName]] }
    }
    set name [join [lmap entry [lsort -unique -integer -index 1 $layers] { lindex $entry 2 }] /]
    dict set ::via_names $via $name
    return $name
}

# Write one line a net: its name and each shape, sorted
foreach net [$block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set what [via_layers $via]
            } else {
                set what [[$shape getTechLayer] getName]
            }
            lappend shapes "$what:[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set what [via_layers $via]
            } else {
                set what [[$box getTechLayer] getName]
            }
            lappend shapes "s$what:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
    }
    puts $file "[$net getName] [lsort $shapes]"
}
close $file
puts "wires: wrote $::env(WIRES_OUT)"

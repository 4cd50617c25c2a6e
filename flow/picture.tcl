# Picture of the placed or routed rx_lane

source flow/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_physical
read_def $build/$stage.def

# Draw the cells and macros, and on the routed lane the signal and clock wires of M5 to M7; the
# lower layers and the supply grid, near-solid on M8 and M9, would hide them
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
if {$stage ne "placed"} {
    set hidden {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
# Draw at 50 nm a pixel, or the standard cells are left out
save_image -resolution 0.05 {*}$options $build/$stage.png

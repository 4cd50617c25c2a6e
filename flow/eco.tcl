# Hold repair on the routed lane, one mode a run

source flow/settings.tcl
source flow/clocks.tcl

# Load the routed layout at both corners with one mode's constraints. The earlier stages repair
# func alone and on estimated wires; here the ends that still miss hold on extracted wires are
# repaired, func first, then the scan and crossing paths under scan_clk in shift
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set ::clock_tree_built 1
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
read_db $build/$from.odb
read_sdc constraints/rx_lane_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]

# Report the worst hold of the mode at each corner
proc mode_hold {label} {
    foreach corner {ss ff} {
        set worst ""
        set ends 0
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            incr ends
        }
        puts [format "eco: %s, %s %s hold worst %s ps, %d ends below 0" $label $::mode $corner \
            [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $ends]
    }
}
foreach corner {ss ff} {
    read_spef -corner $corner $build/$from.spef
}
mode_hold "routed"

# Note each cell's place, so that moved cells can be found after legalizing
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Take the fill out, then repair hold with the delay cells, keeping 3 ps in hand for extraction
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_last_gasp

# Legalize the new cells alone: every cell of the routed layout stays where it is, so that no
# functional path but those through the new cells changes
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins were added or moved, so that the router routes them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them lost their wires"
global_route -end_incremental

# Route the touched nets in detail, then fill the rows again
file delete -force $build/${to}_drc.rpt
detailed_route -output_drc $build/${to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/$to.odb
write_def $build/$to.def

# Count the router's markers
set markers 0
if {[file exists $build/${to}_drc.rpt]} {
    set file [open $build/${to}_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $file
}
puts "eco: $markers violations left by the router"

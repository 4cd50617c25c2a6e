# Constraints of one mode of rx_lane, resolved into plain SDC

source flow/settings.tcl
source flow/clocks.tcl

set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work
if {$mode ni {func shift}} { error "views: VIEWS_MODE must be func or shift, not $mode" }

# Load the final layout at both corners on extracted wires, then read the mode's constraints, whose
# port budgets take the register nearest the mean clock arrival at both corners as their reference
set ::clock_tree_built 1
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
read_db $build/eco.odb
source $platform/setRC.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco.spef
}
read_sdc constraints/rx_lane_$mode.sdc
set_propagated_clock [all_clocks]

# Write every constraint as the timer holds it, with each procedure and variable resolved
write_sdc -digits 4 $views/rx_lane_$mode.sdc
puts "views: $mode: wrote $views/rx_lane_$mode.sdc"

# Note the worst slack of each path group at SS, for the check of the written file
set file [open $work/slack_$mode.txt w]
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] [list "path delay"]] {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes ss -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} continue
        set slack [format %.3f [get_property $path slack]]
        puts $file "$side $slack $group"
        puts "views: $mode: $group [expr {$side eq "max" ? "setup" : "hold"}] worst $slack ps at SS"
    }
}
close $file

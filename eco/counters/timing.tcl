# Timing of the changed layout, one mode a run

source flow/settings.tcl
source flow/clocks.tcl

# Load the changed layout at both corners with its extracted wires
set mode $::env(TIMING_MODE)
set out $::env(ECO_BUILD)
set ::clock_tree_built 1
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
read_db $out/eco.odb
read_sdc constraints/rx_lane_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
}
puts "eco_timing: $mode at $::env(RX_PERIOD_PS) ps"
source flow/report_corners.tcl

# Worst setup and hold through each spare cell that the change uses
set file [open $out/spares_used.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line]} continue
    set name [lindex $line 0]
    foreach corner {ss ff} {
        set figures {}
        foreach side {max min} {
            set path [find_timing_paths -path_delay $side -scenes $corner -through [get_pins $name/Y] -group_path_count 1]
            if {[llength $path]} {
                lappend figures [format %.1f [get_property $path slack]]
                lappend figures "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            } else {
                lappend figures - -
            }
        }
        lassign $figures setup setup_path hold hold_path
        puts [format "eco_timing: %-2s %-34s setup %6s ps (%s) hold %6s ps" $corner $name $setup $setup_path $hold]
    }
}
close $file

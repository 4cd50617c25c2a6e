# Register paths of rx_clk near the worst, for path_classes.py

source flow/settings.tcl

set stage $::env(PATH_STAGE)
set margin [expr {[info exists ::env(PATH_MARGIN)] ? $::env(PATH_MARGIN) : 20.0}]
set report $::env(PATH_REPORT)

# Load the stage with its wire estimate; before the tree the clocks are ideal
load_stage $stage
if {$stage eq "placed"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
puts "path_classes: $stage, rx_clk at [get_property [get_clocks rx_clk] period] ps, ends within $margin ps"

# Write the worst path of each end within the margin
report_checks -path_delay max -path_group rx_clk -group_path_count 20000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin -format json > $report
puts "path_classes: wrote $report"

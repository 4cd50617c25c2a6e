# Floorplan of rx_lane

source flow/settings.tcl

read_physical
read_libraries
read_verilog $build/synth.v
link_design $top
read_sdc constraints/rx_lane_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Size the core from the cells as they will be after scan replacement
set synchronizers [synchronizer_paths $block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer $inst $synchronizers]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set site_width 0.054
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {int(round(sqrt($core_target / $aspect_ratio) / $row_height))}]
set sites [expr {int(round($aspect_ratio * $rows * $row_height / $site_width))}]
puts [format "floorplan: the cells would take a core of %.3f x %.3f um at %.0f%%" \
    [expr {$sites * $site_width}] [expr {$rows * $row_height}] [expr {100 * $target_utilization}]]

# Take the outline fixed at RTL freeze
set rows $frozen_rows
set sites $frozen_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2 (%d), core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area [llength $macros] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Share the width by the cell area of the units; logic cells take the unit of the registers they feed
proc unit_of {name} {
    if {[regexp {^(u_input|u_fft|g_lane\[\d\]\.u_pteq|g_lane\[\d\]\.u_slicer)\.} $name -> unit]} {
        return [regsub {\[\d\]} $unit {}]
    }
    return other
}
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        dict set unit $inst [unit_of [plain_name $inst]]
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set label [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit $source]} continue
                dict set unit $source $label
                lappend next $source
            }
        }
    }
    set queue $next
}
set areas [dict create u_input 0.0 u_fft 0.0 g_lane.u_pteq 0.0 g_lane.u_slicer 0.0 other 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set label [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
    dict set areas $label [expr {[dict get $areas $label] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set input_area [dict get $areas u_input]
set fft_area [dict get $areas u_fft]
set slicer_area [dict get $areas g_lane.u_slicer]
set lane_area [expr {[dict get $areas g_lane.u_pteq] + $slicer_area}]
puts [format "floorplan: unit areas input %.0f, fft %.0f, lanes %.0f (slicers %.0f), other %.0f um2" \
    $input_area $fft_area $lane_area $slicer_area [dict get $areas other]]

# Group the macros by the data flow
set symbol_buffer {}
set fifo {}
set reorder {}
set lane_macros [dict create]
foreach inst $macros {
    set name [plain_name $inst]
    if {[regexp {^u_input\.u_symbuf\.} $name]} {
        lappend symbol_buffer $inst
    } elseif {[regexp {^u_packer\.u_fifo\.} $name]} {
        lappend fifo $inst
    } elseif {[regexp {^u_fft\.g_lane\[(\d)\]\.u_reorder\.} $name -> lane]} {
        lappend reorder [list $lane $inst]
    } elseif {[regexp {^g_lane\[(\d)\]\.u_pteq\.g_tap\[(\d)\]\.u_coef\.} $name -> lane tap]} {
        dict lappend lane_macros $lane [list [expr {$tap}] $inst]
    } elseif {[regexp {^g_lane\[(\d)\]\.u_slicer\.u_(state|errpow|table)\.} $name -> lane kind]} {
        dict lappend lane_macros $lane [list [dict get {state 100 errpow 101 table 102} $kind] $inst]
    } else {
        error "floorplan: macro $name has no place in the plan"
    }
}
if {[llength $symbol_buffer] != 1 || [llength $fifo] != 1 || [llength $reorder] != 4 || [dict size $lane_macros] != 4} {
    error "floorplan: expected one symbol buffer, one FIFO, four reorder macros and four tone lanes"
}

# Snap to the placement grid: sites from the core edge, and in y whole steps of eight rows from the die
# origin, where the M4 tracks start, so the macros' M4 pins stay on track
set grid_x $site_width
set grid_y [expr {8 * $row_height}]
proc snap {value grid} { expr {round(floor($value / $grid + 1e-6)) * $grid} }
proc place_at {inst x y orient} {
    set x [expr {$::core_margin_x + [snap $x $::grid_x]}]
    set y [snap [expr {$::core_margin_y + $y}] $::grid_y]
    if {$y < $::core_margin_y - 1e-6} { set y [expr {$y + $::grid_y}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Macro sizes in microns
proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])} }

# Place two macros back to back, pins facing out, and return the width taken. Their obstructions
# fill M1 to M3 to the edge, so the two stand at least the corner spacing of M2 and M3 apart.
set pair_gap 0.02
proc place_pair {first second x y} {
    place_at $first $x $y R0
    set next [expr {[snap [expr {$x + [width_of $first]}] $::grid_x]}]
    while {$next < $x + [width_of $first] + $::pair_gap - 1e-6} { set next [expr {$next + $::grid_x}] }
    place_at $second $next $y MY
    expr {$next - $x + [width_of $second]}
}

# Columns: input and FFT to the west, reorder pairs, then the lanes
set macro_top [expr {$core_height - $north_strip}]
set reorder_width [expr {2 * [width_of [lindex $reorder 0 1]] + $grid_x}]
set west_share [expr {($input_area + $fft_area + [width_of [lindex $symbol_buffer 0]] * [height_of [lindex $symbol_buffer 0]]) \
    / ($cell_area + $macro_area - 4 * [width_of [lindex $reorder 0 1]] * [height_of [lindex $reorder 0 1]])}]
set reorder_x [snap [expr {$west_share * ($core_width - $reorder_width)}] $grid_x]
set east_x [expr {$reorder_x + $reorder_width + 2 * $macro_halo}]

# Symbol buffer below the input logic, pins to the west where that logic lies
set inst [lindex $symbol_buffer 0]
place_at $inst [expr {0.5 * ($reorder_x - [width_of $inst])}] [expr {$macro_top - [height_of $inst]}] R0

# Packer row with the FIFO, pins facing the packer to its west
set fifo_inst [lindex $fifo 0]
set packer_height [expr {[height_of $fifo_inst] + 2 * $macro_halo + 2.0}]
set packer_y [expr {$macro_top - $packer_height}]
place_at $fifo_inst [expr {$east_x + 0.25 * ($core_width - $east_x)}] [expr {$macro_top - [height_of $fifo_inst] - $macro_halo}] R0

# Reorder macros, two pairs stacked at the FFT's east edge
set reorder [lsort -integer -index 0 $reorder]
set pair_height [height_of [lindex $reorder 0 1]]
set reorder_y [expr {0.5 * ($packer_y - 2 * $pair_height - 2 * $macro_halo)}]
place_pair [lindex $reorder 2 1] [lindex $reorder 3 1] $reorder_x $reorder_y
place_pair [lindex $reorder 0 1] [lindex $reorder 1 1] $reorder_x [expr {$reorder_y + $pair_height + 2 * $macro_halo}]

# Tone lanes as bands, lane 3 on top, slicer at the east end of each band
set band_height [expr {$packer_y / 4.0}]
set slicer_share [expr {$lane_area > 0 ? $slicer_area / $lane_area : 0.2}]
set band_end [expr {$core_width - $slicer_share * ($core_width - $east_x)}]
dict for {lane items} $lane_macros {
    set items [lsort -integer -index 0 $items]
    set coefs [lmap item $items { expr {[lindex $item 0] < 100 ? [lindex $item 1] : [continue]} }]
    set state [lmap item $items { expr {[lindex $item 0] in {100 101} ? [lindex $item 1] : [continue]} }]
    set table [lmap item $items { expr {[lindex $item 0] == 102 ? [lindex $item 1] : [continue]} }]
    set groups {}
    for {set i 0} {$i < [llength $coefs]} {incr i 2} {
        lappend groups [lrange $coefs $i [expr {$i + 1}]]
    }
    lappend groups $state $table
    set used 0.0
    foreach group $groups {
        foreach inst $group { set used [expr {$used + [width_of $inst] + $grid_x}] }
    }
    set gap [expr {($band_end - $east_x - $used) / ([llength $groups] + 0.5)}]
    if {$gap < 2 * $macro_halo} {
        error "floorplan: lane $lane has [format %.1f $gap] um between its macros"
    }
    set band_y [expr {$lane * $band_height}]
    set y [expr {$band_y + 0.5 * ($band_height - [height_of [lindex $coefs 0]])}]
    set x [expr {$east_x + 0.5 * $gap}]
    foreach group $groups {
        if {[llength $group] == 2} {
            set x [expr {$x + [place_pair {*}$group $x $y] + $gap}]
        } else {
            place_at [lindex $group 0] $x $y R0
            set x [expr {$x + [width_of [lindex $group 0]] + $gap}]
        }
    }
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Pins on the north edge: ADC, FEC, AHB and test from west to east, each clock at the east end of its group
set pin_groups {
    {{adc_data\[\d+\]} adc_valid rx_rst_n rx_clk}
    {{fec_data\[\d+\]} fec_valid fec_ready host_rst_n host_clk}
    {{ahb_h\w+(\[\d+\])?} hresetn hclk}
    {{scan_in\[\d+\]} {scan_out\[\d+\]} scan_en scan_mode scan_clk}
}
set ordered {}
set placed {}
foreach group $pin_groups {
    set names {}
    foreach pattern $group {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp "^${pattern}\$" $name] && $name ni $placed} { lappend found $name }
        }
        set found [lsort -dictionary $found]
        lappend names {*}$found
        lappend placed {*}$found
    }
    lappend ordered $names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "floorplan: port [$bterm getName] is in no pin group" }
}

# Spread each group over its own stretch of the edge
set counts [lmap names $ordered { llength $names }]
set east_pins [expr {[lindex $counts 1] + [lindex $counts 2] + [lindex $counts 3]}]
set stretches [list [list 0.0 $reorder_x]]
set start $reorder_x
foreach count [lrange $counts 1 end] {
    set end [expr {$start + ($core_width - $reorder_x) * $count / double($east_pins)}]
    lappend stretches [list $start $end]
    set start $end
}
set clocks {rx_clk host_clk hclk scan_clk}
foreach names $ordered stretch $stretches {
    lassign $stretch from to
    set step [expr {($to - $from) / ([llength $names] + 1)}]
    set x [expr {$from + $step}]
    foreach name $names {
        # Put the clocks on M7, where their trunks run, and the rest on M5
        if {$name in $clocks} {
            set layer M7
            set pitch 0.064
            set offset 0.016
        } else {
            set layer M5
            set pitch 0.048
            set offset 0.012
        }
        set track [expr {$offset + round(($core_margin_x + $x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $track $die_height] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

write_db $build/floorplan.odb

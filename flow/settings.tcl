# Layout settings shared by the stages

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top rx_lane

# Floorplan
set target_utilization 0.62
set aspect_ratio 1.6
# Outline fixed at RTL freeze, sized by the rule above from the frozen RTL: a core of 276.912 x 173.070 um
set frozen_rows 641
set frozen_sites 5128
# Die margins: the die is 1.6:1 as well, with five rows above and below the core
set core_margin_x 2.16
set core_margin_y 1.35
set north_strip 12.0
set macro_halo 2.0

# Routing and supply layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_top_layer M9

# Test
set scan_chains 16
set scan_balance 0.05

# Libraries: the slow corner, LVT first, SLVT for setup repair after the tree and the last swaps
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The port driver of the constraints lives in the RVT buffers
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set macro_names {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x21}
foreach macro $macro_names {
    lappend slow_libs $lib_dir/$macro.lib
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_names {
    lappend cell_lefs $platform/lef/$macro.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_R}
# SLVT buffers of the clock trees and their pads, kept out of data repair
set clock_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Open the SLVT data cells to setup repair, or close them again
proc allow_slvt {} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $::dont_use_cells
    set_dont_use [get_lib_cells $::clock_cells]
}

proc bar_slvt {} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

# Load the previous stage's database with the slow libraries and func constraints
proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_sdc constraints/rx_lane_func.sdc
    source $::platform/setRC.tcl
}

# Instance names without the escapes of hierarchy brackets
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The scan twin of a flop's cell, or nothing
proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        return SDFLx${size}_ASAP7_75t_$vt
    }
    return ""
}

# rx_sync instances, which the flat netlist shows only as the registers stage1 and q under one path
proc synchronizer_paths {block} {
    set stage1 {}
    set last {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[regexp {^(.+)\.(stage1|q)(\[\d+\])?(\$.*)?$} [plain_name $inst] -> path reg]} {
            if {$reg eq "stage1"} { dict set stage1 $path 1 } else { dict set last $path 1 }
        }
    }
    return [lsort [lmap path [dict keys $stage1] { expr {[dict exists $last $path] ? $path : [continue]} }]]
}

# Whether a flop belongs to one of those instances
proc is_synchronizer {inst paths} {
    if {![regexp {^(.+)\.(stage1|q)(\[\d+\])?(\$.*)?$} [plain_name $inst] -> path]} { return 0 }
    expr {$path in $paths}
}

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
source $platform/setRC.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $build/$from.spef
}

# Read the constraints on the extracted wires. Their port budgets count from the register nearest
# the clock's mean arrival, which the SDC picks as it is read and sign-off picks on its extraction.
# Picked before the parasitics, it made the scan inputs' hold read 7 ps better than in sign-off.
read_sdc constraints/rx_lane_$mode.sdc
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

# Balance the rx_clk regions on these parasitics before any hold repair. The tree stage balanced
# the region means on estimated wires, which priced the trunk's east leg about 15 to 20 ps lighter
# than this extraction, so the east regions arrive late. Each pad buffer goes on the short net
# ahead of a region's gate or branch root, as long as the spread of the means shrinks. A region
# that the tree stage left without a pad can take one too: at 625 ps the FFT region had none and
# ran 21 ps ahead of the equalizer, which broke the 60 ps skew limit on its paths into the lanes.
if {$mode eq "func"} {
    set regions [rx_clk_regions gates]
    set entries [dict create free [[$block findInst rx_free_root_buffer] findITerm A]]
    foreach name $region_names index {0 1 2 3 4} {
        dict set entries $name [[gate_of $index] findITerm CLK]
    }
    proc entry_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    proc arrival_at {iterm corner} { late_arrival [entry_pin $iterm] $corner rise }
    set means [dict create]
    foreach corner {ss ff} {
        dict for {name sinks} $regions {
            set values [lmap iterm $sinks { set latency [sink_latency $iterm $corner]; expr {$latency eq "" ? [continue] : $latency} }]
            dict set means $corner $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    proc imbalance {means} {
        set sum 0.0
        foreach corner {ss ff} {
            set values [dict values [dict get $means $corner]]
            set latest [tcl::mathfunc::max {*}$values]
            foreach value $values { set sum [expr {$sum + ($latest - $value) ** 2}] }
        }
        return $sum
    }
    proc show_means {means} {
        join [lmap corner {ss ff} {
            format "%s %s" $corner [join [lmap {name value} [dict get $means $corner] { format "%s %.1f" $name $value }] ", "]
        }] "; "
    }
    puts "eco: region means before balancing, [show_means $means]"

    # Price a region's first pad as the mean pad of the tree stage, from its input to its load's pin
    set pad_delay [dict create ss 0.0 ff 0.0]
    set tree_pads 0
    foreach inst [$block getInsts] {
        if {![string match rx_pad_* [$inst getName]]} continue
        set load [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {$iterm ne [$inst findITerm Y]} { set load $iterm }
        }
        foreach corner {ss ff} {
            set delay [expr {[arrival_at $load $corner] - [late_arrival [entry_pin [$inst findITerm A]] $corner rise]}]
            dict set pad_delay $corner [expr {[dict get $pad_delay $corner] + $delay}]
        }
        incr tree_pads
    }
    foreach corner {ss ff} {
        dict set pad_delay $corner [expr {$tree_pads ? [dict get $pad_delay $corner] / $tree_pads : 0.0}]
    }
    puts [format "eco: a first pad is priced at %.1f ps at SS and %.1f ps at FF, the mean of %d pads of the tree" \
        [dict get $pad_delay ss] [dict get $pad_delay ff] $tree_pads]

    set pad_cell BUFx2_ASAP7_75t_SL
    set pads 0
    while {$pads < 12} {
        # Weigh one more pad on each region, priced as the last pad of its chain or as a first pad
        set best ""
        set best_score [expr {[imbalance $means] - 10.0}]
        dict for {name entry} $entries {
            set driver [[[$entry getNet] getFirstOutput] getInst]
            set padded [expr {[string match rx_pad_* [$driver getName]] || [string match rx_eco_pad_* [$driver getName]]}]
            set trial $means
            foreach corner {ss ff} {
                if {$padded} {
                    set delay [expr {[arrival_at $entry $corner] - [late_arrival [entry_pin [$driver findITerm A]] $corner rise]}]
                } else {
                    set delay [dict get $pad_delay $corner]
                }
                dict set trial $corner $name [expr {[dict get $means $corner $name] + $delay}]
            }
            if {[imbalance $trial] < $best_score} {
                set best $name
                set best_score [imbalance $trial]
            }
        }
        if {$best eq ""} break

        # Put the pad beside the gate or branch root, then take the region's mean along by its delay
        set entry [dict get $entries $best]
        set before [dict create ss [arrival_at $entry ss] ff [arrival_at $entry ff]]
        set cell [$entry getInst]
        lassign [$cell getLocation] x y
        $cell setDoNotTouch 0
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $pad_cell -load_pins [entry_pin $entry] -buffer_name rx_eco_pad_${best}_$pads \
            -net_name rx_eco_pad_net_${best}_$pads -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
        $cell setDoNotTouch 1
        [[[$entry getNet] getFirstOutput] getInst] setDoNotTouch 1
        foreach corner {ss ff} {
            set shift [expr {[arrival_at $entry $corner] - [dict get $before $corner]}]
            dict set means $corner $best [expr {[dict get $means $corner $best] + $shift}]
        }
        incr pads
        puts [format "eco: pad on %s, region means %s" $best [show_means $means]]
    }
    puts "eco: $pads pad buffers balance the regions, [show_means $means]"
}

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

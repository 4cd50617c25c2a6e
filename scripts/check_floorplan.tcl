# Floorplan and scan checks of rx_lane

source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set failures 0
proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "check: ok   $text"
}

# Record every query of the constraints that finds nothing
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::check_COMMAND {*}$args]
        if {[llength $found] == 0} { lappend ::empty_queries "COMMAND $args" }
        return $found
    }]
}
# Record each exception, to look for its paths once the design is timed
set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND {*}$args]
        ::check_COMMAND {*}$args
    }]
}

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

# Flow settings against the plan
if {$target_utilization != 0.62 || $aspect_ratio != 1.6 || $north_strip < 10.0 || $scan_chains != 16 || $scan_balance > 0.05} {
    fail "flow settings differ from the plan: utilization $target_utilization, aspect $aspect_ratio, strip $north_strip, $scan_chains chains within $scan_balance"
} else {
    pass "flow settings: utilization 0.62, aspect 1.6, north strip $north_strip um, 16 chains within 5%"
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {[lsearch $layer_order [lindex $signal_layers 1]] > [lsearch $layer_order M7] || [lsearch $layer_order [lindex $clock_layers 1]] > [lsearch $layer_order M7] || $supply_top_layer ne "M9"} {
    fail "signal layers $signal_layers, clock layers $clock_layers, supply top $supply_top_layer"
} else {
    pass "signals on [join $signal_layers -], clocks on [join $clock_layers -], supplies up to $supply_top_layer"
}

# Outline
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.6) > 0.01} { fail [format "core is %.3f:1" $ratio] } else { pass [format "core %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $ratio] }
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 1.6) > 0.01} { fail [format "die is %.3f:1" $die_ratio] } else { pass [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $die_ratio] }

# Utilization of the scan-replaced netlist before taps
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
# The outline was sized for 62% at the RTL freeze and is kept since, so a later netlist may fill it less
if {$stage eq "floorplan"} {
    set frozen_width [expr {$frozen_sites * 0.054}]
    set frozen_height [expr {$frozen_rows * 0.27}]
    if {abs([um [$core dx]] - $frozen_width) > 0.001 || abs([um [$core dy]] - $frozen_height) > 0.001} {
        fail [format "core %.3f x %.3f um is not the frozen %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
    } else {
        pass [format "core is the frozen outline of %d rows of %d sites" $frozen_rows $frozen_sites]
    }
    if {$utilization > 63.0} { fail [format "utilization %.2f%%" $utilization] } else { pass [format "utilization %.2f%%, at most the 62%% of the freeze" $utilization] }
} else {
    puts [format "check: note utilization %.2f%% with taps and fill left out, at the %s stage" $utilization $stage]
}

# Macros
set macro_count [expr {18 + 4 * $::env(TAPS)}]
if {[llength $macros] != $macro_count} { fail "[llength $macros] macros, not $macro_count" } else { pass "$macro_count macros" }
set strip_bottom [expr {[$core yMax] - round($north_strip * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set bad 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getOrient] ni {R0 MY}} { fail "$name is turned [$inst getOrient]"; incr bad }
    if {[$box yMax] > $strip_bottom} { fail "$name reaches into the north strip"; incr bad }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
        incr bad
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} { fail "$name is off the placement grid"; incr bad }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "$name is free to move"; incr bad }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail "$name overlaps [plain_name $other]"
            incr bad
        }
    }
}
if {!$bad} { pass "macros R0 or MY, on the grid, apart, inside the core and below the [format %.0f $north_strip] um strip" }

# Pins: north edge only, groups west to east, each clock at the east end of its group
set groups {{adc_ rx_rst_n rx_clk} {fec_ host_rst_n host_clk} {ahb_ hresetn hclk} {scan_}}
set clocks {rx_clk host_clk hclk}
set pins {}
set bad 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group -1
    foreach members $groups index {0 1 2 3} {
        foreach prefix $members {
            if {[string match "$prefix*" $name]} { set group $index }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax]} { fail "pin $name is not on the north edge"; incr bad }
            if {[[$box getTechLayer] getName] ni {M3 M5 M7}} { fail "pin $name is on [[$box getTechLayer] getName]"; incr bad }
            lappend pins [list [$box xMin] $group $name]
        }
    }
    if {$group < 0} { fail "pin $name belongs to no group"; incr bad }
}
set last -1
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x group name
    if {$group < $last} { fail "pin $name of group $group lies east of group $last"; incr bad }
    set last $group
}
foreach clock $clocks index {0 1 2} {
    set east [lindex [lsort -integer -index 0 [lmap pin $pins { expr {[lindex $pin 1] == $index ? $pin : [continue]} }]] end 2]
    if {$east ne $clock} { fail "$east, not $clock, is at the east end of its group"; incr bad }
}
if {!$bad} { pass "[llength $pins] pins on the north edge: ADC, FEC, AHB, test, each clock at the east end of its group" }

# Supplies alone above M7
set bad 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getWire] ne "NULL"} {
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] in {M8 M9}} { fail "signal net [$net getName] uses M8 or M9"; incr bad; break }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {!$supply && ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} { fail "special wire of [$net getName] on M8 or M9"; incr bad }
        }
    }
}
if {!$bad} { pass "M8 and M9 carry supplies only" }

# Scan chains, traced from each scan_in through flops, buffers, inverters and lock-up latches
if {$stage in {placed routed}} {
    proc next_stage {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst [[$inst findITerm QN] getNet]] }
            if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst [[$inst findITerm Q] getNet]] }
            if {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
                set found [next_stage [[$inst findITerm Y] getNet]]
                if {$found ne ""} { return $found }
            }
            if {[string match AND2* $master]} {
                set port [scan_port [[$inst findITerm Y] getNet] 0]
                if {$port ne ""} { return [list out $port NULL] }
            }
        }
        return ""
    }
    # The scan_out port that a net drives, through the buffers that repair puts before a port
    proc scan_port {net depth} {
        if {$net eq "NULL" || $depth > 8} { return "" }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set port [scan_port [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
                if {$port ne ""} { return $port }
            }
        }
        return ""
    }
    set lengths {}
    set chained 0
    for {set k 0} {$k < 16} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set count 0
        set end ""
        while {$net ne "NULL"} {
            set step [next_stage $net]
            if {$step eq ""} break
            lassign $step kind object net
            if {$kind eq "flop"} { incr count }
            if {$kind eq "out"} { set end $object; break }
            if {$count > 100000} break
        }
        if {$end ne "scan_out\[$k\]"} { fail "chain $k from scan_in\[$k\] ends at '$end' after $count flops" }
        lappend lengths $count
        incr chained $count
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops, spares aside, are on chains" }
    if {$shortest == 0 || $longest > 1.05 * $shortest} {
        fail "chains of $shortest to $longest flops"
    } else {
        pass "16 chains of $shortest to $longest flops hold all $scan_flops scan flops"
    }
}

# Spare cells: whole clusters in every region, fixed, clear of the macros and the rx_clk trunk, inputs tied
if {$stage in {placed routed}} {
    set cluster_masters {
        nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2
        aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 ao22_0 AO22x1 flop_0 SDFHx1 tie TIELOx1
    }
    set regions {input fft equalizer slicer control host ahb}
    set margin [expr {round(4.0 * $dbu)}]
    set keepouts {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set pin_box [[$block findBTerm rx_clk] getBBox]
    set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
    lappend keepouts [list [expr {$trunk_x - $margin}] [expr {$trunk_y - $margin}] [expr {$trunk_x + $margin}] [$core yMax]]
    lappend keepouts [list [$core xMin] [expr {$trunk_y - $margin}] [$core xMax] [expr {$trunk_y + $margin}]]

    # Spares that a metal change has used, each with the nets of its pins
    set used [dict create]
    if {[info exists ::env(CHECK_SPARES_USED)]} {
        set file [open $::env(CHECK_SPARES_USED)]
        foreach line [split [string trim [read $file]] "\n"] {
            if {[string match "#*" $line] || $line eq ""} continue
            set pins [lrange $line 8 end]
            if {[llength $pins] == 0} { fail "used spare [lindex $line 0] is listed without its pins" }
            dict set used [lindex $line 0] $pins
        }
        close $file
    }

    set placed 0
    set clusters [dict create]
    set used_found [dict create]
    set bad 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        incr placed
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![regexp {^spare_([a-z]+)_(\d+)_(\w+)$} $name -> region index suffix] || $region ni $regions} {
            fail "spare cell $name has no region in its name"
            incr bad
            continue
        }
        dict lappend clusters "$region $index" $suffix
        set expected [expr {[dict exists $cluster_masters $suffix] ? [dict get $cluster_masters $suffix] : ""}]
        if {![string match "${expected}_*" [$master getName]] || $expected eq ""} { fail "$name is a [$master getName]"; incr bad }
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "$name is not fixed"; incr bad }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { fail "$name lies in a keep-out"; incr bad; break }
        }
        if {[dict exists $used $name]} {
            dict set used_found $name "$region $index"
            set listed [dict create]
            foreach entry [dict get $used $name] {
                lassign [split $entry =] pin net_name
                dict set listed $pin $net_name
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                set actual [expr {$net eq "NULL" ? "-" : [$net getName]}]
                set expected [expr {[dict exists $listed $pin] ? [dict get $listed $pin] : "-"}]
                if {$actual ne $expected} { fail "used spare $name pin $pin is on $actual, not $expected as listed"; incr bad }
            }
            continue
        }
        set low "spare_${region}_${index}_low"
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$suffix eq "tie" ? ($net eq "NULL" || [$net getName] ne $low) : $net ne "NULL"} { fail "$name output $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"; incr bad }
            } elseif {$pin eq "CLK"} {
                if {$net eq "NULL" || [llength [$net getITerms]] < 2} { fail "$name has no clock"; incr bad }
            } elseif {$net eq "NULL" || [$net getName] ne $low} {
                fail "$name input $pin is not on $low"
                incr bad
            }
        }
    }
    dict for {name pins} $used {
        if {![dict exists $used_found $name]} { fail "used spare $name is not a spare cell of the layout"; incr bad }
    }

    # Count what is left: a used spare is no longer a spare, and every region keeps some
    set total 0
    set counts {}
    foreach region $regions {
        set count 0
        set left 0
        dict for {key suffixes} $clusters {
            lassign $key cluster_region
            if {$cluster_region ne $region} continue
            incr count
            set taken 0
            dict for {name place} $used_found {
                if {$place eq $key} { incr taken }
            }
            incr left [expr {[llength $suffixes] - $taken}]
            if {[lsort $suffixes] ne [lsort [dict keys $cluster_masters]]} { fail "cluster $key holds [lsort $suffixes]"; incr bad }
        }
        incr total $left
        if {$count == 0} { fail "no spare cluster in region $region"; incr bad }
        if {$count > 0 && $left <= $count} { fail "region $region has $left unused spare cells in $count clusters, no more than their tie cells"; incr bad }
        lappend counts "$region $count"
    }
    set share [expr {100.0 * $total / $placed}]
    if {$share < 1.0 || $share > 2.0} { fail [format "%d spare cells are %.2f%% of %d placed cells" $total $share $placed]; incr bad }
    if {!$bad} {
        pass [format "%d spare cells in %d clusters, %.2f%% of %d placed cells; clusters by region: %s" $total [dict size $clusters] $share $placed [join $counts ", "]]
        if {[dict size $used]} { pass "[dict size $used] used spares on their listed nets, left out of the count" }
    }
}

# Constraints of the mode: no query that finds nothing, no exception without a path
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/rx_lane_$mode.sdc"}]
read_sdc $sdc
foreach query $empty_queries { fail "$mode: '$query' matches nothing" }
if {![llength $empty_queries]} { pass "$mode: every query of the constraints matches" }
foreach exception $exceptions {
    set options {}
    set words [lrange $exception 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        if {[lindex $words $i] in {-from -to -through}} {
            lappend options [lindex $words $i] [lindex $words [incr i]]
        }
    }
    if {![llength [find_timing_paths {*}$options -path_delay max]] && ![llength [find_timing_paths {*}$options -path_delay max -unconstrained]]} {
        fail "$mode: '[lindex $exception 0] [lrange [lindex $exception 1] 0 2] ..' covers no path"
    }
}
puts "check: [llength $exceptions] exceptions in $mode checked for paths"
# Every end is timed; an asynchronous input counts as timed where a set_max_delay bounds its path.
# Registers behind a gate held open by SE pass no rising edge in this timer, so shift is left to sign-off.
if {$mode eq "func" && $stage in {placed routed}} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set bounded 0
    set open 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning*" $line]} continue
        set pins [get_pins -quiet $line]
        if {![llength $pins]} { set pins [get_ports -quiet $line] }
        if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
            incr bounded
        } else {
            fail "func: $line is not timed"
            incr open
        }
    }
    if {!$open} { pass "func: every end is timed ($bounded by a bound on an asynchronous input), no unclocked register or loop" }
}

puts "check: $failures failed"
if {$failures} { exit 1 }

# Read-back of the hand-off views of rx_lane

source flow/settings.tcl
source flow/clocks.tcl

set view $::env(CHECK_VIEW)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work $views/work

set failures 0
proc say {text} { puts "check_views: $::view: $text" }
proc pass {text} { say "ok   $text" }
proc fail {text} {
    say "FAIL $text"
    incr ::failures
}
proc finish {} {
    say "$::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# Stop on a missing or empty file
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
        finish
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Signal ports of the layout as {name {io layer x0 y0 x1 y1 ...}}, supply shapes apart
proc layout_ports {} {
    need $::work/ports.txt
    set ports {}
    foreach line [split [string trim [read_text $::work/ports.txt]] \n] {
        lassign $line name io kind layer x0 y0 x1 y1
        if {$kind in {POWER GROUND}} continue
        dict lappend ports $name [list $io $layer $x0 $y0 $x1 $y1]
    }
    return $ports
}

# Die size in um and cell counts of the layout, as the abstract's session noted them
proc layout_figure {name} {
    need $::work/layout.txt
    dict get [read_text $::work/layout.txt] $name
}

# Inputs that the design leaves unread by intent, from the sign-off configuration, as patterns
proc unread_inputs {} {
    set text [read_text signoff/rx_lane.toml]
    if {![regexp {what = "unread_input"\s*\nnames = \[([^\n]*)\]\s*\n} $text -> names]} {
        error "check_views: no unread_input entry in signoff/rx_lane.toml"
    }
    lmap name [regexp -all -inline {"[^"]+"} $names] {
        set name [string trim $name \"]
        expr {[string match {*\]} $name] ? [string map {[ \\[ ] \\]} $name] : "$name\\\[*\\\]"}
    }
}

proc is_unread {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Netlist: link against the cells' LEF and Liberty, then compare its ports and cells with the layout's
if {$view eq "netlist"} {
    set netlist $::env(CHECK_NETLIST)
    need $netlist
    read_physical
    read_libraries
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    set insts [$block getInsts]
    set macros [llength [lmap inst $insts { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
    set text "[llength $insts] cells, $macros of them memories"
    if {[llength $insts] != [layout_figure cells] || $macros != [layout_figure memories]} {
        fail "$text; the layout has [layout_figure cells] and [layout_figure memories] without fill, decaps and taps"
    } else {
        pass "$text, as in the layout without fill, decaps and taps"
    }

    # Compare the signal ports with the layout's
    set ports [layout_ports]
    set before $failures
    set names {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {VDD VSS}} {
            lappend supplies [$bterm getName]
            continue
        }
        lappend names [$bterm getName]
        set io [$bterm getIoType]
        if {![dict exists $ports [$bterm getName]]} {
            fail "port [$bterm getName] is not in the layout"
        } elseif {[lindex [dict get $ports [$bterm getName]] 0 0] ne $io} {
            fail "port [$bterm getName] is $io, not [lindex [dict get $ports [$bterm getName]] 0 0] as in the layout"
        }
    }
    set missing [lmap name [dict keys $ports] { expr {$name in $names ? [continue] : $name} }]
    if {[llength $missing]} { fail "[llength $missing] ports of the layout are missing, first [lindex $missing 0]" }
    if {$failures == $before} { pass "[llength $names] signal ports as in the layout" }

    # Count supply pins on their nets; the netlist with supplies must join every one
    set joined 0
    set loose 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} { incr joined } else { incr loose }
        }
    }
    if {$::env(CHECK_SUPPLIES)} {
        if {[lsort $supplies] ne {VDD VSS}} { fail "supply ports [lsort $supplies], not VDD and VSS" }
        if {$loose || !$joined} {
            fail "$loose of [expr {$joined + $loose}] supply pins are not on VDD or VSS"
        } else {
            pass "all $joined supply pins of the cells are on VDD or VSS"
        }
    } else {
        if {[llength $supplies]} { fail "supply ports $supplies in a netlist without supplies" }
        if {$joined} { fail "$joined supply pins are joined in a netlist without supplies" } else { pass "no supply port or connection" }
    }

    # Keep the port list for the Liberty check
    set file [open $work/netlist_ports.txt w]
    foreach name [lsort $names] {
        puts $file $name
    }
    close $file
    finish
}

# Abstract: read it alone with the technology, then compare it with the layout
if {$view eq "lef"} {
    set lef $views/rx_lane.lef
    need $lef
    read_lef $tech_lef
    read_lef $lef
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster $top]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master eq ""} {
        fail "$lef has no macro $top"
        finish
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lassign [layout_figure die] die_width die_height
    set text [format "macro %s of class %s, %.3f x %.3f um" $top [$master getType] $width $height]
    if {[$master getType] ne "BLOCK"} { fail "$text, not of class BLOCK" }
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "$text, not the die of $die_width x $die_height um"
    } else {
        pass "$text, the die"
    }

    # Shapes of a pin as {layer x0 y0 x1 y1}
    proc pin_shapes {mterm} {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
            }
        }
        return $shapes
    }

    # Signal pins: as many as the netlist's ports, each on the layout's layer and place at the north edge
    need $work/netlist_ports.txt
    set netlist_ports [split [string trim [read_text $work/netlist_ports.txt]] \n]
    set ports [layout_ports]
    set signals 0
    set misplaced {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signals
        if {$name ni $netlist_ports || ![dict exists $ports $name]} {
            fail "pin $name is not a port of the netlist and the layout"
            continue
        }
        set shapes [pin_shapes $mterm]
        set wanted [lmap shape [dict get $ports $name] { lrange $shape 1 end }]
        set same [expr {[llength $shapes] == [llength $wanted]}]
        foreach shape $shapes want $wanted {
            if {!$same} break
            if {[lindex $shape 0] ne [lindex $want 0]} { set same 0 }
            foreach a [lrange $shape 1 end] b [lrange $want 1 end] {
                if {abs($a - $b) > 0.0005} { set same 0 }
            }
            if {abs([lindex $shape 4] - $die_height) > 0.0005} { set same 0 }
        }
        if {!$same} { lappend misplaced "$name at {$shapes}, layout {$wanted}" }
    }
    foreach text [lrange $misplaced 0 9] { say "misplaced: $text" }
    if {$signals != [llength $netlist_ports]} {
        fail "$signals signal pins for [llength $netlist_ports] ports of the netlist"
    } else {
        pass "$signals signal pins, one for each port of the netlist"
    }
    if {[llength $misplaced]} {
        fail "[llength $misplaced] signal pins are not as in the layout at the north edge"
    } else {
        pass "every signal pin on its layer and place, at the north edge"
    }

    # Supply pins on M9, under every bump feed point of their net
    set bumps [read_text signoff/rx_lane_bumps.toml]
    foreach {net kind} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $kind} {
            fail "no $kind pin $net"
            continue
        }
        set shapes [pin_shapes $mterm]
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        if {![regexp "sources.$net = \\\[(\[^\n\]*)\\\]\n" $bumps -> points]} {
            fail "no feed points of $net in signoff/rx_lane_bumps.toml"
            continue
        }
        set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points]
        set uncovered 0
        foreach {all x y} $points {
            set covered 0
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1 }
            }
            if {!$covered} { incr uncovered }
        }
        set text "$net: [llength $shapes] shapes on $layers, covering [expr {[llength $points] / 3 - $uncovered}] of [expr {[llength $points] / 3}] bump feed points"
        if {$layers ne "M9" || $uncovered || ![llength $points]} { fail $text } else { pass $text }
    }

    # Blockages over the whole die on M1 to M8, none on M9
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend blocked $layer
        } elseif {$layer eq "M9"} {
            lappend blocked M9
        }
    }
    set open [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8} { expr {$layer in $blocked ? [continue] : $layer} }]
    if {[llength $open]} { fail "no blockage over the die on [join $open {, }]" } else { pass "blockages over the die on M1 to M8" }
    if {"M9" in $blocked} { fail "a blockage on M9, over the supply pins" } else { pass "no blockage on M9" }
    finish
}

# Liberty model: the cell, its pins against the netlist, and the arcs of each interface
if {$view eq "liberty"} {
    set lib $::env(CHECK_LIB)
    need $lib
    if {![string match "*typical view only*" [read_text $lib]]} { fail "$lib has no note on the memories' typical views" }
    read_liberty $lib
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        fail "$lib holds [llength $cells] cells named $top"
        finish
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    need $work/netlist_ports.txt
    set netlist_ports [split [string trim [read_text $work/netlist_ports.txt]] \n]
    set extra [lmap name [dict keys $pins] { expr {$name in $netlist_ports ? [continue] : $name} }]
    set missing [lmap name $netlist_ports { expr {[dict exists $pins $name] ? [continue] : $name} }]
    if {[llength $extra] || [llength $missing]} {
        fail "pins against the netlist: [llength $extra] extra, [llength $missing] missing ([lrange [concat $extra $missing] 0 4])"
    } else {
        pass "cell [get_full_name $cells] with [dict size $pins] pins, the ports of the netlist"
    }

    # Arcs by related and constrained pin, from the timer's report of the cell
    with_output_to_variable report { report_lib_cell [get_full_name $cells] }
    set arcs {}
    set pair ""
    foreach line [split $report \n] {
        if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
            set pair [list $from $to]
        } elseif {$pair ne "" && [regexp {^  (setup|hold|Reg Clk to Q)$} $line -> role]} {
            dict lappend arcs [lindex $pair 1] [list [lindex $pair 0] $role]
            set pair ""
        }
    }
    if {![dict size $arcs]} {
        fail "no setup, hold or clock-to-output arc read from the report of the cell"
        finish
    }

    # Every read input of an interface needs setup and hold from its clock, every output a clock-to-output arc
    set unread [unread_inputs]
    foreach {interface clock pattern} {adc rx_clk adc_* fec host_clk fec_* ahb hclk ahb_*} {
        set counts [dict create setup 0 hold 0 clock_to_output 0]
        set lacking {}
        set ports 0
        set skipped 0
        dict for {name direction} $pins {
            if {![string match $pattern $name]} continue
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            if {$direction eq "input"} {
                if {[is_unread $name $unread]} {
                    incr skipped
                    if {[llength $found]} { fail "$name is unread by intent but has arcs" }
                    continue
                }
                set roles {setup hold}
            } else {
                set roles {{Reg Clk to Q}}
            }
            incr ports
            foreach role $roles {
                if {[list $clock $role] in $found} {
                    dict incr counts [expr {$role eq "Reg Clk to Q" ? "clock_to_output" : $role}]
                } else {
                    lappend lacking "$name ($role from $clock)"
                }
            }
        }
        set text [format "%s: %d ports on %s, %d with setup, %d with hold, %d with clock-to-output; %d unread inputs left out" \
            $interface $ports $clock [dict get $counts setup] [dict get $counts hold] [dict get $counts clock_to_output] $skipped]
        if {[llength $lacking] || !$ports} {
            fail "$text; lacking [llength $lacking], first [lindex $lacking 0]"
        } else {
            pass $text
        }
    }
    finish
}

# Parasitics: every routed net of the layout annotated on the linked netlist
if {$view eq "spef"} {
    set spef $::env(CHECK_SPEF)
    need $spef
    set libs [expr {$::env(CHECK_CORNER) eq "ss" ? $slow_libs : $fast_libs}]
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $views/rx_lane.v
    if {![link_design -no_black_boxes $top]} {
        fail "$views/rx_lane.v does not link against the $::env(CHECK_CORNER) libraries"
        finish
    }
    read_spef $spef

    need $work/routed_nets.txt
    set routed [dict create]
    foreach name [split [string trim [read_text $work/routed_nets.txt]] \n] {
        dict set routed $name 1
    }
    set nets [exec grep -c {^\*D_NET } $spef]
    set text "$nets nets in $spef, [dict size $routed] routed in the layout"
    if {$nets < [dict size $routed]} { fail $text } else { pass $text }

    # Look up the net of each driver without parasitics
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "the annotation report cannot be read"
        finish
    }
    set unrouted 0
    set unconnected 0
    set lacking {}
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} {
            incr unconnected
        } elseif {[dict exists $routed [get_full_name $net]]} {
            lappend lacking "[get_full_name $net] at $name"
        } else {
            incr unrouted
        }
    }
    if {$unrouted + $unconnected + [llength $lacking] != $count + $partial} {
        fail "$count unannotated and $partial partly annotated drivers, but [expr {$unrouted + $unconnected + [llength $lacking]}] listed"
    }
    set text "$count drivers without parasitics: $unrouted on nets without wires, $unconnected on no net, [llength $lacking] on routed nets"
    foreach item [lrange $lacking 0 9] { say "unannotated: $item" }
    if {[llength $lacking] || $partial} { fail "$text, $partial partly annotated" } else { pass "$text; every routed net is annotated" }
    finish
}

# Constraints: plain SDC, read alone with the netlist, against the source constraints
if {$view eq "sdc"} {
    set mode $::env(CHECK_MODE)
    set sdc $::env(CHECK_SDC)
    set report $::env(CHECK_REPORT)
    need $sdc
    set written [info exists ::env(CHECK_SOURCE_REPORT)]

    # Look for Tcl beyond plain commands, outside comments and braced names
    if {$written} {
        set number 0
        set found {}
        foreach line [split [read_text $sdc] \n] {
            incr number
            if {[regexp {^\s*#} $line]} continue
            regsub -all {\{[^{}]*\}} $line {} bare
            if {[regexp {\$|\m(proc|source|expr|set|global|upvar|foreach|if)\M} $bare word]} { lappend found "line $number ($word)" }
        }
        if {[llength $found]} {
            fail "[llength $found] lines with a variable or Tcl command, first [lindex $found 0]"
        } else {
            pass "$number lines without a variable, procedure, sourced file or expression"
        }
    }

    # Read the constraints alone with the netlist and list what they leave open. The tree flag gives the
    # source constraints' port budgets a reference register, as the written ones have
    set ::clock_tree_built 1
    read_libraries
    read_verilog $views/rx_lane.v
    if {![link_design -no_black_boxes $top]} {
        fail "$views/rx_lane.v does not link against the libraries"
        finish
    }
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc cannot be read: $message"
        finish
    }
    with_output_to_variable open { check_setup -verbose }
    set file [open $report w]
    puts -nonewline $file $open
    close $file
    set warnings [regexp -all -inline -line {^Warning: .*$} $open]
    say "check_setup: [expr {[llength $warnings] ? [join $warnings {; }] : "no warning"}]"

    # Compare with the source constraints and with the slack of the writing session
    if {$written} {
        set source_report $::env(CHECK_SOURCE_REPORT)
        if {![file isfile $source_report]} {
            fail "no report $source_report of the source constraints"
            finish
        }
        if {$open ne [read_text $source_report]} {
            fail "check_setup differs from that of constraints/rx_lane_$mode.sdc, see $report and $source_report"
        } else {
            pass "check_setup lists the same ports and endpoints as for constraints/rx_lane_$mode.sdc"
        }
        read_spef $views/rx_lane_ss.spef
        need $work/slack_$mode.txt
        foreach line [split [string trim [read_text $work/slack_$mode.txt]] \n] {
            regexp {^(\S+) (\S+) (.+)$} $line -> side wanted group
            set path [lindex [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] 0]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {$path eq ""} {
                fail "$group $check: no path, $wanted ps in the layout"
                continue
            }
            set slack [get_property $path slack]
            set text [format "%s %s worst %.3f ps at SS, %s ps in the layout" $group $check $slack $wanted]
            if {abs($slack - $wanted) > 0.01} { fail $text } else { pass $text }
        }
    }
    finish
}

error "check_views: unknown view $view"

# Routed layout checks of a level

# The level's settings and corners, the flat lane's unless a level of the six-tap lane is named
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "flow/clocks.tcl"}]
# The sign-off configuration's name, which the rows of the open items use
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $top}]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/routed.odb"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "[file dirname $database]/route_drc.rpt"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "wiring supply drc vt slack"}]
# The specification's limit; a lower value can be passed to see the check fail
set slvt_limit [expr {[info exists ::env(CHECK_SLVT_MAX_PCT)] ? $::env(CHECK_SLVT_MAX_PCT) : 25.0}]

set failures 0
proc say {text} { puts "check_route: $text" }
proc pass {text} { say "ok   $text" }
proc fail {text} {
    say "FAIL $text"
    incr ::failures
}

# Open items
#
# This check reads two rows of the open items, keyed by the level's configuration name (NAME):
#
#   NAME_route_slack  FIGURE, FIGURE, ...; CAUSE
#   NAME_routing      COUNT markers at most (WHERE); CAUSE
#
# A FIGURE reads "MODE CORNER SIDE SLACK ps over ENDS ends" (func ss setup -508.6 ps over 218 ends),
# with MODE func or shift, CORNER ss or ff, SIDE setup or hold and a negative SLACK to 0.1 ps. The
# part "over ENDS ends" is left out where the count is unknown, and the count is then not judged.
# WHERE is optional free text, and COUNT is one or more. A row with either suffix that does not read
# this way fails, whatever its level. Keys with a colon are sign-off's, and other keys without one
# belong to other checks, so this check skips both.
#
# A miss fails when no figure names its mode, corner and side, when its worst slack is below the
# figure, or when it has more failing ends or markers than the row. A miss within its row passes as
# open, with a note where the row can be narrowed. A figure or a row whose item is clean fails until
# it is removed.
proc read_slack_row {text} {
    if {![regexp {^([^;]+);\s*(\S.*)$} $text -> list cause]} { return "" }
    set figures [dict create]
    foreach figure [split $list ,] {
        set figure [string trim $figure]
        if {![regexp -nocase {^(func|shift)\s+(ss|ff)\s+(setup|hold)\s+(-[0-9]+(?:\.[0-9])?)\s*ps(?:\s+over\s+([0-9]+)\s+ends?)?$} \
                $figure -> mode corner side slack ends]} {
            return ""
        }
        set name [string tolower "$mode $corner $side"]
        if {[dict exists $figures $name]} { return "" }
        dict set figures $name [list $slack $ends]
    }
    return [dict create figures $figures cause $cause]
}

proc read_routing_row {text} {
    if {![regexp {^([0-9]+)\s+markers?\s+at\s+most(?:\s*\(([^;()]*)\))?\s*;\s*(\S.*)$} $text -> count where cause]} { return "" }
    if {$count == 0} { return "" }
    return [dict create count $count where $where cause $cause]
}

proc read_pending {path} {
    set rows [dict create]
    if {![file exists $path]} {
        say "no $path, so no item is open"
        return $rows
    }
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $line -> key text
        if {[string first : $key] >= 0} continue
        if {[string match *_route_slack $key]} {
            set row [read_slack_row $text]
        } elseif {[string match *_routing $key]} {
            set row [read_routing_row $text]
        } else {
            continue
        }
        if {$row eq ""} {
            fail "$path line $number cannot be read: '$line'"
        } elseif {[dict exists $rows $key]} {
            fail "$path line $number repeats $key"
        } else {
            dict set rows $key $row
        }
    }
    close $file
    say "rows of this check in $path: [expr {[dict size $rows] ? [join [dict keys $rows] ", "] : "none"}]"
    return $rows
}

# Judge a timing miss, or a clean result, against the level's slack row
proc judge_slack {corner check slack ends text} {
    set key $::slack_key
    set name "$::mode $corner $check"
    set row [expr {[dict exists $::pending $key] ? [dict get $::pending $key] : ""}]
    set figure [expr {$row ne "" && [dict exists $row figures $name] ? [dict get $row figures $name] : ""}]
    if {$slack >= 0} {
        if {$figure eq ""} {
            pass $text
        } else {
            fail "$text; it meets timing, so its figure must be removed from $key"
        }
        return
    }
    if {$row eq ""} {
        fail "$text; no $key row lists it"
        return
    }
    if {$figure eq ""} {
        fail "$text; $key has no $name figure"
        return
    }

    # Compare at the row's resolution of 0.1 ps
    lassign $figure limit limit_ends
    set shown [format %.1f $slack]
    set allowed [expr {$limit_ends eq "" ? "$limit ps" : "$limit ps over $limit_ends ends"}]
    set worse {}
    if {$shown < $limit} { lappend worse "slack below the $limit ps" }
    if {$limit_ends ne "" && $ends > $limit_ends} { lappend worse "more failing ends than the $limit_ends" }
    if {[llength $worse]} {
        fail "$text; [join $worse { and }] of $key"
    } elseif {$shown > $limit || ($limit_ends ne "" && $ends < $limit_ends)} {
        say "open $text; within the $allowed of $key, which can be narrowed to $shown ps over $ends ends"
    } else {
        say "open $text; $key holds it at $allowed: [dict get $row cause]"
    }
}

# Judge the markers of one report against the level's routing row
proc judge_markers {label markers summary} {
    set key $::routing_key
    set text "$label: $markers violations ($summary)"
    if {$markers == 0} {
        pass "$label: no violation"
    } elseif {![dict exists $::pending $key]} {
        fail "$text; no $key row lists them"
    } elseif {$markers > [set limit [dict get $::pending $key count]]} {
        fail "$text; more than the $limit markers of $key"
    } else {
        say "open $text; $key allows $limit: [dict get $::pending $key cause]"
    }
}

set slack_key "${check_name}_route_slack"
set routing_key "${check_name}_routing"
set pending [read_pending $pending_file]
say "items: $items; mode $mode"
foreach item $items {
    if {$item ni {wiring supply drc vt slack}} { fail "unknown item $item" }
}

# Libraries and layout
set timed [expr {"slack" in $items}]
if {$timed} {
    set ::clock_tree_built 1
    define_corners ss ff
    foreach lib $slow_libs {
        read_liberty -corner ss $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner ff $lib
    }
} else {
    read_libraries
}
if {![file exists $database]} {
    fail "no database $database"
    say "$failures failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
say "read $database"

# Pin layers of a master
proc pin_layers {mterm} {
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {![info exists ::pin_layer_cache($key)]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
            }
        }
        set ::pin_layer_cache($key) [lsort -unique $layers]
    }
    return $::pin_layer_cache($key)
}

# Find a shape, given as {layers x0 y0 x1 y1}, that touches a box on one of the layers
proc touches {shapes box layers} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach shape $shapes {
        lassign $shape shape_layers a0 b0 a1 b1
        if {$a0 > $x1 || $a1 < $x0 || $b0 > $y1 || $b1 < $y0} continue
        foreach layer $shape_layers {
            if {$layer in $layers} { return 1 }
        }
    }
    return 0
}

# Routing of signal nets
if {"wiring" in $items} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set nets 0
    set pins 0
    set unrouted {}
    set missed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire count] == 0} {
            lappend unrouted [$net getName]
            continue
        }

        # Collect the wire's segments and vias with their layers
        set shapes {}
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }

        # Look for a shape on each pin
        foreach iterm [$net getITerms] {
            incr pins
            if {![touches $shapes [$iterm getBBox] [pin_layers [$iterm getMTerm]]]} {
                lappend missed "[$net getName] at [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            incr pins
            set layers {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
            if {![touches $shapes [$bterm getBBox] $layers]} { lappend missed "[$net getName] at port [$bterm getName]" }
        }
    }
    foreach name [lrange $unrouted 0 9] { say "unrouted: $name" }
    foreach text [lrange $missed 0 9] { say "pin not reached: $text" }
    if {[llength $unrouted]} {
        fail "[llength $unrouted] of $nets signal nets with two pins or more have no routing"
    } else {
        pass "all $nets signal nets with two pins or more are routed"
    }
    if {[llength $missed]} {
        fail "[llength $missed] of $pins pins of routed signal nets are not reached by their wires"
    } else {
        pass "the wires reach all $pins pins of their nets"
    }
}

# Supply pins
if {"supply" in $items} {
    set pins 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
    foreach text [lrange $loose 0 9] { say "supply pin: $text" }
    if {$pins == 0} {
        fail "no supply pin found"
    } elseif {[llength $loose]} {
        fail "[llength $loose] of $pins supply pins are not on a VDD or VSS net"
    } else {
        pass "all $pins supply pins of the instances are on VDD or VSS"
    }
}

# Count the markers of a rule report by kind. The router writes an empty report when it leaves no marker
proc read_markers {path} {
    if {![file readable $path]} {
        fail "no readable report $path"
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    set markers 0
    set boxes 0
    set kinds {}
    set unread 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.+)$} $line -> kind]} {
            incr markers
            dict incr kinds $kind
        } elseif {[regexp {^bbox\s*=} $line]} {
            incr boxes
        } elseif {![regexp {^(srcs|congestion information|comment):} $line]} {
            if {!$unread} { fail "$path has a line that cannot be read: '$line'" }
            incr unread
        }
    }
    if {$boxes != $markers} {
        fail "$path lists $markers violations but $boxes boxes"
        return ""
    }
    if {$unread} { return "" }
    return [list $markers [join [lmap {kind count} $kinds { expr {"$count $kind"} }] ", "]]
}

# Rule markers of the router and of a recount
if {"drc" in $items} {
    # Name the recount apart from the router's own report, which the ECO writes as eco_drc.rpt beside eco.odb
    set recount "[file rootname $database]_recount_drc.rpt"
    file delete -force $recount
    drt::check_drc -output_file $recount
    set counts {}
    foreach {label path} [list "router report" $drc_report "recount on the layout" $recount] {
        set found [read_markers $path]
        if {$found eq ""} continue
        lassign $found markers summary
        lappend counts $markers
        judge_markers $label $markers $summary
    }

    # Narrow or remove the row once both counts are read
    if {[dict exists $pending $routing_key] && [llength $counts] == 2} {
        set limit [dict get $pending $routing_key count]
        set most [tcl::mathfunc::max {*}$counts]
        if {$most == 0} {
            fail "no marker in the router report or the recount, so $routing_key must be removed from $pending_file"
        } elseif {$most < $limit} {
            say "open $routing_key allows $limit markers, which can be narrowed to $most"
        }
    }
}

# Threshold mix
if {"vt" in $items} {
    set counts [dict create L 0 SL 0 R 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            dict incr counts $vt
        } else {
            lappend unknown $name
        }
    }
    set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
    if {[llength $unknown]} { fail "[llength $unknown] cells of no known threshold, first [lindex $unknown 0]" }
    if {$cells == 0} {
        fail "no standard cell found"
    } else {
        set share [expr {100.0 * [dict get $counts SL] / $cells}]
        set text [format "%d cells without macros, taps and fill: %d LVT, %d RVT, %d SLVT; SLVT %.2f%%, limit %.1f%%" $cells \
            [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $slvt_limit]
        if {$share > $slvt_limit} { fail $text } else { pass $text }
    }
}

# Setup and hold
if {$timed} {
    set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/rx_lane_$mode.sdc"}]
    if {![file exists $sdc]} {
        fail "no constraints $sdc"
    } else {
        source $platform/setRC.tcl
        set spef [file rootname $database].spef
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
        # The port budgets' reference register is picked as the constraints are read, as sign-off
        # does it on the extracted wires
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        say "$mode: parasitics read from $spef"
        foreach corner {ss ff} {
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
                if {![llength $worst]} {
                    fail "$mode $corner $check: no path is timed"
                    continue
                }
                set path [lindex $worst 0]
                set slack [get_property $path slack]
                set ends [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max -1e-6 \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
                set text [format "%s %s %-5s worst %.1f ps at %s, %d failing ends" $mode $corner $check $slack \
                    [get_full_name [get_property $path endpoint]] $ends]
                judge_slack $corner $check $slack $ends $text
            }
        }
    }
}

say "$failures failed"
if {$failures} { exit 1 }

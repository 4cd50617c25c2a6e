# rx_clk trunk and regional gate report

source flow/settings.tcl
source flow/clocks.tcl

set database [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build/eco.odb"}]
set report [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "runs/trunk_report.txt"}]

# The specification's limits; a tighter value can be passed to see the check fail
set limits [dict create insertion_ps 380.0 skew_ps 60.0 gated_pct 88.0 gates 5]
foreach {name variable} {insertion_ps TRUNK_MAX_INSERTION_PS skew_ps TRUNK_MAX_SKEW_PS gated_pct TRUNK_MIN_GATED_PCT} {
    if {[info exists ::env($variable)]} { dict set limits $name $::env($variable) }
}

set failures 0
set lines {}
proc say {text} {
    puts "trunk_report: $text"
    lappend ::lines $text
}
proc fail {text} {
    say "FAIL $text"
    incr ::failures
}

# Load the database with both corners and a propagated tree
say "database $database"
set build [file dirname $database]
set ::clock_tree_built 1
load_corners [file rootname [file tail $database]]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock $tree_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
    set spef [file rootname $database].spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    say "parasitics of the routed wires read from $spef"
} else {
    # Route the tree globally: a fresh session prices the unrouted trunk as thin M5, 40 to 60 ps
    # slower on the east leg than its routes
    set trunk_nets {rx_trunk rx_trunk_west rx_trunk_east}
    if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
    say "parasitics estimated from a global route"
}

# Sort the sinks by their regional gate
set regions [rx_clk_regions gates]
set flops 0
set gated_flops 0
set macros 0
set gated_macros 0
dict for {name sinks} $regions {
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macros
            if {$name ne "free"} { incr gated_macros }
        } else {
            incr flops
            if {$name ne "free"} { incr gated_flops }
        }
    }
}

# Gates and the share behind them
set gate_count [llength [lsort -unique $gates]]
say "regional gates on the trunk: $gate_count ([join [lsort -unique $gates] {, }])"
if {$gate_count != [dict get $limits gates]} { fail "$gate_count regional gates, not [dict get $limits gates]" }
foreach name $region_names {
    if {![llength [dict get $regions $name]]} { fail "the $name gate clocks nothing" }
}
set share [expr {$flops ? 100.0 * $gated_flops / $flops : 0.0}]
say [format "rx_clk flops behind a gate: %d of %d (%.1f%%), limit %.1f%%" $gated_flops $flops $share [dict get $limits gated_pct]]
if {$share < [dict get $limits gated_pct]} { fail [format "only %.1f%% of rx_clk flops are behind a gate" $share] }
say "rx_clk macro clock pins behind a gate: $gated_macros of $macros"
if {$gated_macros != $macros || $macros == 0} { fail "[expr {$macros - $gated_macros}] of $macros macro clock pins are not behind a gate" }

# Insertion and skew by region and over all sinks, from the late arrival of the active edge
say "latency from the rx_clk pin in ps, late arrival of the active edge, flops and macro clock pins"
say [format "%-6s %-10s %7s %8s %8s %8s %8s %8s" corner region sinks min mean max skew macros]
foreach corner {ss ff} {
    set all {}
    foreach name [concat $region_names free] {
        set values {}
        set macro_values {}
        foreach iterm [dict get $regions $name] {
            set latency [sink_latency $iterm $corner]
            if {$latency eq ""} {
                fail "$corner: no rx_clk arrival at [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
                continue
            }
            lappend values $latency
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_values $latency }
        }
        if {![llength $values]} continue
        lappend all {*}$values
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set macro_range [expr {[llength $macro_values] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]] : "-"}]
        say [format "%-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f %s" $corner $name [llength $values] $low \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] $macro_range]
    }
    if {![llength $all]} {
        fail "$corner: no rx_clk sink has an arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    say [format "%-6s %-10s %7d %8.1f %8s %8.1f %8.1f" $corner all [llength $all] $low "" $high [expr {$high - $low}]]
    if {$corner eq "ss" && $high > [dict get $limits insertion_ps]} {
        fail [format "insertion %.1f ps at SS over the limit of %.1f ps" $high [dict get $limits insertion_ps]]
    }
    if {$high - $low > [dict get $limits skew_ps]} {
        fail [format "skew %.1f ps at %s over the limit of %.1f ps" [expr {$high - $low}] [string toupper $corner] [dict get $limits skew_ps]]
    }
}

# Early arrival of an edge of rx_clk at a pin in one corner, in ps
proc early_arrival {pin corner edge} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {$edge eq "rise"} {
        set pattern {\(rx_clk \^\) r (\S+):\S+ f}
    } else {
        set pattern {\(rx_clk v\) r \S+ f (\S+):\S+}
    }
    if {![regexp $pattern $text -> early]} { return "" }
    return $early
}

# Skew with 5% OCV: late launch against early capture, less the pessimism of the path that
# both share. The timer's figure takes only register pairs joined by a path; the bound per
# region takes every pair below the region's gate and credits only the gate's own output.
# Leave out the regional gates' enable checks. The enable register is balanced with the other
# sinks while its gate sits early on the trunk, so that one-cycle path has a planned skew of its own
# that is timed as a clock-gating check and is not skew between registers
set gate_cells {}
foreach index {0 1 2 3 4} {
    lappend gate_cells [get_cells [[gate_of $index] getName]]
}
set_disable_timing -from CLK -to ENA $gate_cells
say "skew of rx_clk with the constraints' 5% OCV and path pessimism removal, in ps"
say [format "%-6s %-10s %8s %8s %8s %8s" corner region late_max early_min credit bound]
foreach corner {ss ff} {
    foreach name [concat $region_names free] {
        set late_max ""
        set early_min ""
        foreach iterm [dict get $regions $name] {
            set edge [expr {[regexp {^S?DFFL|^SDFL} [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set late [late_arrival $pin $corner $edge]
            set early [early_arrival $pin $corner $edge]
            if {$late eq "" || $early eq ""} continue
            set late [expr {$late - $::at_rx_clk($corner,$edge)}]
            set early [expr {$early - $::at_rx_clk($corner,$edge)}]
            if {$late_max eq "" || $late > $late_max} { set late_max $late }
            if {$early_min eq "" || $early < $early_min} { set early_min $early }
        }
        if {$late_max eq ""} continue
        set credit 0.0
        if {$name ne "free"} {
            set gate [gate_of [lsearch -exact $region_names $name]]
            set output [get_pins "[$gate getName]/GCLK"]
            set credit [expr {[late_arrival $output $corner rise] - [early_arrival $output $corner rise]}]
        }
        say [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f" $corner $name $late_max $early_min $credit \
            [expr {$late_max - $early_min - $credit}]]
    }
    foreach check {setup hold} {
        with_output_to_variable text { report_clock_skew -clock rx_clk -scene $corner -$check -digits 3 }
        set parts {}
        foreach {pattern key} {{(-?[0-9.]+) source latency (\S+)} source {(-?[0-9.]+) target latency (\S+)} target
                               {(-?[0-9.]+) clock uncertainty} uncertainty {(-?[0-9.]+) CRPR} crpr} {
            if {[regexp $pattern $text -> value pin]} {
                dict set parts $key $value
                if {$key in {source target}} { dict set parts ${key}_pin $pin }
            }
        }
        if {[dict size $parts] != 6} {
            fail "$corner: the timer's $check skew report of rx_clk could not be read"
            puts $text
            continue
        }
        # The report adds the constraints' uncertainty, which is a margin of its own, not skew
        set skew [expr {[dict get $parts source] + [dict get $parts target] + [dict get $parts crpr]}]
        say [format "%-6s timer      %-5s skew %6.1f ps, %6.1f with the %.0f ps uncertainty: %s at %.1f, %s at %.1f, CRPR %.1f" \
            $corner $check $skew [expr {$skew + [dict get $parts uncertainty]}] [expr {abs([dict get $parts uncertainty])}] \
            [dict get $parts source_pin] [dict get $parts source] [dict get $parts target_pin] [expr {-[dict get $parts target]}] \
            [expr {abs([dict get $parts crpr])}]]
        if {$corner eq "ss" && abs($skew) > [dict get $limits skew_ps]} {
            fail [format "%s skew %.1f ps with OCV at SS over the limit of %.1f ps" $check [expr {abs($skew)}] [dict get $limits skew_ps]]
        }
    }
}

say [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]
set out [open $report w]
puts $out "# generated by make trunk-report from scripts/trunk_report.tcl"
puts $out [join $lines \n]
close $out
if {$failures} { exit 1 }

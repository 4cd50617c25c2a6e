# Port timing of the lane, flat or through its Liberty model

source flow/settings.tcl
source flow/clocks.tcl

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set figures $::env(VIEWS_FIGURES)
if {$side ni {flat model}} { error "check_views_timing: VIEWS_SIDE must be flat or model, not $side" }
if {$corner ni {ss ff}} { error "check_views_timing: VIEWS_CORNER must be ss or ff, not $corner" }
proc say {text} { puts "check_views_timing: $::side $::corner: $text" }

# Ports of each interface and the clock they are timed by
set interfaces {
    adc rx_clk {adc_*}
    fec host_clk {fec_*}
    ahb hclk {ahb_*}
}

if {$side eq "flat"} {
    # Load the final layout at one corner with the model's constraints. ::clock_tree_built stays
    # unset, so that the port budgets come without a reference pin and the zero delays below
    # replace them
    set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(VIEWS_DB)
    read_sdc $sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    set spef [file rootname $::env(VIEWS_DB)].spef
    read_spef $spef
    say "read $::env(VIEWS_DB) and the parasitics in $spef"
} else {
    # Wrap the model cell in a netlist with the same ports
    set model $::env(VIEWS_LIB)
    read_liberty $model
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} { error "check_views_timing: $model holds [llength $cells] cells named $top" }
    set scalars {}
    set buses {}
    foreach pin [get_lib_pins -of_objects $cells] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            set directions($base) $direction
        } else {
            lappend scalars $name
            set directions($name) $direction
        }
    }
    set names [concat $scalars [dict keys $buses]]
    set wrapper [file rootname $figures]_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join $names {, }]);"
    foreach name $scalars {
        puts $file "  $directions($name) $name;"
    }
    dict for {name bits} $buses {
        puts $file "  $directions($name) \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    }
    puts $file "  $top u_lane ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper
    # Keep the derates of the constraints: the writer leaves them out of the delay arcs and puts
    # them into the checks, so that the cell is timed like any other under the same derates
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    say "wrapped $model in $wrapper, [llength $names] ports"
}

# Time each port from or to its clock edge alone: no uncertainty, which the integrator adds,
# and zero port delays
set_clock_uncertainty 0 [all_clocks]
foreach {interface clock pattern} $interfaces {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} { set_input_delay 0 -clock $clock $inputs }
    if {[llength $outputs]} { set_output_delay 0 -clock $clock $outputs }
}

# Time of a clock edge named by a path's tag, in ps
proc edge_time {clock mark} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
}

# Worst path of a port in its clock's group, or nothing
proc worst_path {clock args} {
    lindex [find_timing_paths {*}$args -path_group $clock -group_path_count 1 -endpoint_path_count 1] 0
}

# Setup or hold that a path asks of its input pin, from the clock pin's edge, in ps: the data delay
# against the capture side's offset from its edge (latency and the register's check)
proc input_figure {path kind} {
    set end [$path path]
    set delay [expr {[$end arrival] - [[$end start_path] arrival]}]
    set capture [expr {[$path data_required_time] - [$path target_clk_time]}]
    set seconds [expr {$kind eq "setup" ? $delay - $capture : $capture - $delay}]
    sta::time_sta_ui $seconds
}

# Clock pin to output pin delay of a path, in ps
proc output_figure {path} {
    set end [$path path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$end tag] -> clock mark]} {
        error "check_views_timing: no launching clock in the tag '[$end tag]'"
    }
    expr {[sta::time_sta_ui [$end arrival]] - [edge_time $clock $mark]}
}

# Write a line a port, kind and data edge
set file [open $figures w]
puts $file "# port kind edge figure_ps endpoint"
set rows 0
set missing 0
foreach {interface clock pattern} $interfaces {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set path [worst_path $clock -${edge}_from $port -path_delay $delay]
                if {$path eq ""} {
                    puts $file "$name $kind $edge - -"
                    incr missing
                } else {
                    puts $file [format "%s %s %s %.3f %s" $name $kind $edge [input_figure $path $kind] [get_full_name [$path pin]]]
                }
                incr rows
            }
        }
    }
    foreach port [get_ports -quiet -filter "direction == output" $pattern] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach kind {max min} {
                set path [worst_path $clock -${edge}_to $port -path_delay $kind]
                if {$path eq ""} {
                    puts $file "$name $kind $edge - -"
                    incr missing
                } else {
                    set start [get_full_name [[[$path path] start_path] pin]]
                    puts $file [format "%s %s %s %.3f %s" $name $kind $edge [output_figure $path] $start]
                }
                incr rows
            }
        }
    }
}
close $file
say "wrote $rows figures to $figures, $missing of them without a path"

# Hold buffers by class

source flow/settings.tcl
source flow/clocks.tcl

set database $::env(HOLD_DB)
read_db $database
set block [ord::get_db_block]
puts "hold_classes: read $database"

# Hold cells are the ones that hold repair named, in every stage
proc is_hold {inst} {
    expr {[string match hold* [$inst getName]] && ![[$inst getMaster] isSequential]}
}
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Clock region of each register: the rx_clk gates, its ungated branch, and the other two trees
set region_of [dict create]
dict for {name sinks} [rx_clk_regions gates] {
    foreach iterm $sinks { dict set region_of [[$iterm getInst] getName] $name }
}
foreach {name mux} {host_clk u_clocking.u_host_mux.u_mux hclk u_clocking.u_ahb_mux.u_mux} {
    foreach iterm [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]] {
        dict set region_of [[$iterm getInst] getName] $name
    }
}
proc region {inst} {
    set name [$inst getName]
    expr {[dict exists $::region_of $name] ? [dict get $::region_of $name] : "none"}
}

# Start of a hold chain: walk back through buffers to a register, a memory or a port
proc chain_start {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return [list none ""] }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list cell $inst] }
    }
    return [list none ""]
}

# Ends of a hold chain: walk forward through buffers to the pins that it feeds
proc chain_ends {inst} {
    set ends {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set net [$out getNet]
            foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_buffer $load]} {
                    lappend queue $load
                } else {
                    lappend ends [list pin $iterm]
                }
            }
        }
    }
    return $ends
}

# Class of one end, given the start of its chain
proc end_class {start end} {
    lassign $start start_kind start_inst
    lassign $end kind item
    if {$kind eq "port" || $start_kind eq "port"} { return "ports" }
    set inst [$item getInst]
    set master [$inst getMaster]
    set pin [[$item getMTerm] getName]
    if {[$master isBlock]} {
        regsub {_in(\[\d+\])?$} $pin {} pin
        regsub {\[\d+\]$} $pin {} pin
        return "memory input, $pin"
    }
    if {[string match ICG* [$master getName]]} { return "clock gate enable" }
    if {![$master isSequential]} { return "logic" }
    set from [expr {$start_kind eq "cell" ? [region $start_inst] : "none"}]
    set to [region $inst]
    if {$pin eq "SI" || [string match *LATCH* [$master getName]] || [string match DLL* [$master getName]]} {
        if {$from eq $to} { return "scan shift within a region" }
        return "scan shift between regions"
    }
    if {$start_kind eq "cell" && [[$start_inst getMaster] isBlock]} { return "memory output to flop" }
    if {$from ne $to && ($from in {host_clk hclk} || $to in {host_clk hclk})} { return "functional, between clocks" }
    if {$from ne $to} { return "functional flop to flop, between regions" }
    return "functional flop to flop, within a region"
}

# Count the hold cells by the class of the first end of their chain
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set ends [chain_ends $inst]
    if {![llength $ends]} {
        dict incr counts "no load"
        continue
    }
    set start [chain_start $inst]
    dict incr counts [end_class $start [lindex $ends 0]]
}
puts "hold_classes: $total hold cells"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "hold_classes: %6d  %5.1f%%  %s" $count [expr {100.0 * $count / max($total, 1)}] $name]
}
if {$total == 0} {
    puts "hold_classes: FAIL no hold cells found, which a layout of this size cannot have"
    exit 1
}

# The open item "hold_classes  COUNT hold cells at most; CAUSE" may hold a miss of the ceiling at its figure
set held ""
if {[info exists ::env(HOLD_PENDING)]} {
    set file [open $::env(HOLD_PENDING)]
    foreach line [split [read $file] \n] {
        if {[lindex [split [string trim $line]] 0] ne "hold_classes"} continue
        if {![regexp {^hold_classes\s+([0-9][0-9,]*) hold cells at most;\s*\S} $line -> count]} {
            puts "hold_classes: FAIL $::env(HOLD_PENDING) row cannot be read: '$line'"
            exit 1
        }
        set held [string map {, ""} $count]
    }
    close $file
}
if {[info exists ::env(HOLD_MAX)]} {
    if {$total <= $::env(HOLD_MAX)} {
        if {$held ne ""} {
            puts "hold_classes: FAIL $total hold cells, within the ceiling of $::env(HOLD_MAX), so the row hold_classes must be removed"
            exit 1
        }
        puts "hold_classes: $total hold cells, within the ceiling of $::env(HOLD_MAX)"
    } elseif {$held ne "" && $total <= $held} {
        puts "hold_classes: open $total hold cells, over the ceiling of $::env(HOLD_MAX), within the $held of the row hold_classes"
    } else {
        puts "hold_classes: FAIL $total hold cells, over the ceiling of $::env(HOLD_MAX)"
        exit 1
    }
}

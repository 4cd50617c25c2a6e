# Counter change on spare cells

source flow/settings.tcl

set start $::env(ECO_START)
set out $::env(ECO_BUILD)

read_libraries
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop on a start other than the released layout
source eco/counters/digest.tcl
set digest [layout_digest $block $out/start_dump.txt]
set expected [string trim [lindex [split [string trim [read [open eco/counters/start.sha256]]]] 0]]
if {$digest ne $expected} {
    puts "eco: FAIL the start $start has digest $digest, not the released layout's $expected"
    exit 1
}
puts "eco: start $start is the released layout, digest $digest"

# Nets of the register unit that the change reads. The names are those of the released netlist,
# which the digest above pins down.
set nets {
    upper_address_zero    _035928_
    lower_address_mapped  net11114
    decode_state          _035921_
    command_read          _033948_
    command_dead          _034174_
    request_missing       _033974_
    register_write        net7009
    reset_inactive        net4452
    words_clear           _069470_
    words_clear_inactive  net3575
    words_event_absent    _069846_
    words_bit0_next       _092098_
    symbols_clear         _069502_
    symbols_clear_inactive net3576
    symbols_event_absent  _037634_
    symbols_bit0_next     _069519_
    count_clear           _069116_
    count_event           _037635_
    count_bit0_next       _069550_
    word_event            _069845_
    overflow_next         _104051_
}

# Check each net against the cell that drives it, so that a renamed net cannot pass
set drivers {
    upper_address_zero    {AND4x1_ASAP7_75t_SL Y}
    lower_address_mapped  {AO21x1_ASAP7_75t_L Y}
    decode_state          {NOR2x1_ASAP7_75t_L Y}
    command_read          {u_regs.command_write$_DFFE_PP_ QN}
    command_dead          {u_regs.command_live$_DFFE_PP_ QN}
    request_missing       {u_ahb.u_rx.req_valid$_DFFE_PP_ QN}
    register_write        {AND3x2_ASAP7_75t_L Y}
    reset_inactive        {BUFx3_ASAP7_75t_SL Y}
    words_clear           {AO21x1_ASAP7_75t_L Y}
    words_clear_inactive  {INVx1_ASAP7_75t_SL Y}
    words_event_absent    {INVx1_ASAP7_75t_L Y}
    words_bit0_next       {AO32x1_ASAP7_75t_L Y}
    symbols_clear         {AO21x1_ASAP7_75t_SL Y}
    symbols_clear_inactive {INVx1_ASAP7_75t_SL Y}
    symbols_event_absent  {INVx1_ASAP7_75t_L Y}
    symbols_bit0_next     {AO32x1_ASAP7_75t_L Y}
    count_clear           {AO32x1_ASAP7_75t_L Y}
    count_event           {AND2x2_ASAP7_75t_L Y}
    count_bit0_next       {AO32x1_ASAP7_75t_L Y}
    word_event            {AND2x2_ASAP7_75t_L Y}
    overflow_next         {AOI211x1_ASAP7_75t_L Y}
}

proc net_of {role} {
    set net [$::block findNet [dict get $::nets $role]]
    if {$net eq "NULL"} { error "eco: no net [dict get $::nets $role] for $role" }
    return $net
}

dict for {role check} $drivers {
    lassign $check what pin
    set net [net_of $role]
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne $pin} continue
        if {[$inst getName] eq $what || [[$inst getMaster] getName] eq $what} { set found 1 }
    }
    if {!$found} {
        puts "eco: FAIL net [$net getName] ($role) is not driven by pin $pin of $what"
        exit 1
    }
}
puts "eco: [dict size $nets] nets of the register unit found with their drivers"

# The new gates, in the order they are placed: name, spare kind, input pins and their nets, output.
# A read clears a counter only in the DECODE cycle that answers it, and an event in that cycle
# counts into the next interval (bit 0 of the counter is set); an overflow wins over a clear of STATUS.
# Inputs that are not listed stay on the cluster's tie cell.
set gates {
    read_upper_miss  nand2 {A upper_address_zero B lower_address_mapped}   read_upper_miss
    read_state_miss  nand2 {A decode_state B command_read}                 read_state_miss
    read_decode      nor2  {A read_upper_miss B read_state_miss}           read_decode
    read_live        nor2  {A command_dead B request_missing}              read_live
    register_read    ao22  {A1 read_decode A2 read_live}                   register_read
    words_set        nor2  {A words_clear_inactive B words_event_absent}   words_set
    words_bit0       ao22  {A1 words_bit0_next A2 reset_inactive B1 words_set B2 reset_inactive} words_bit0
    symbols_set      nor2  {A symbols_clear_inactive B symbols_event_absent} symbols_set
    symbols_bit0     ao22  {A1 symbols_bit0_next A2 reset_inactive B1 symbols_set B2 reset_inactive} symbols_bit0
    count_set        ao22  {A1 count_clear A2 count_event}                 count_set
    count_bit0       ao22  {A1 count_bit0_next A2 reset_inactive B1 count_set B2 reset_inactive} count_bit0
    overflow_set     ao22  {A1 overflow_next A2 reset_inactive B1 word_event B2 reset_inactive} overflow_set
}

# Existing pins that move to a new net: instance, pin, the net it leaves, the net it joins
set moves {
    {u_regs.dropped_words[0]$_DFFE_PP_}   D  words_bit0_next   words_bit0
    {u_regs.dropped_symbols[0]$_DFFE_PP_} D  symbols_bit0_next symbols_bit0
    {u_regs.symbol_count[0]$_DFFE_PP_}    D  count_bit0_next   count_bit0
    {u_regs.overflow$_DFFE_PP_}           D  overflow_next     overflow_set
    _173337_                              A1 register_write    register_read
    _173369_                              A1 register_write    register_read
    _172988_                              A3 register_write    register_read
}

# Collect the unused spare gates by kind, with their cluster and region
set kinds {nand2 NAND2x1 nor2 NOR2x1 ao22 AO22x1 inv INVx2}
set free [dict create]
set region_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> region cluster kind]} continue
    dict incr region_spares $region
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    set box [$inst getBBox]
    dict lappend free $kind [list $inst $region $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {region count} $region_spares {
    puts "eco: region $region has $count spare cells"
}

# The control and AHB regions have one cluster each, so their spares are kept for a later change
set kept_regions {control ahb}

# Centre of the pins already on a net
proc net_centre {net} {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sx $x
        incr sy $y
        incr count
    }
    if {$count == 0} { return {} }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Create the output nets first, so that later gates can find earlier ones
set new_nets [dict create]
foreach {name kind inputs output} $gates {
    set net [odb::dbNet_create $block eco_$output]
    if {$net eq "NULL"} { error "eco: net eco_$output exists already" }
    dict set new_nets $output $net
}
proc any_net {role} {
    if {[dict exists $::new_nets $role]} { return [dict get $::new_nets $role] }
    return [net_of $role]
}

# Place each gate on the nearest free spare of its kind, weighing every pin it will join: the loads
# of a pin that moves to its output count there
set changed [dict create]
set used_list {}
set gate_place [dict create]
foreach {name kind inputs output} $gates {
    set points {}
    foreach {pin role} $inputs {
        if {[dict exists $gate_place $role]} {
            lappend points [dict get $gate_place $role]
        } elseif {![dict exists $new_nets $role]} {
            set centre [net_centre [net_of $role]]
            if {$centre ne ""} { lappend points $centre }
        }
    }
    foreach {inst_name pin from to} $moves {
        if {$to ne $output} continue
        set box [[$block findInst $inst_name] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set x [expr {$sx / [llength $points]}]
    set y [expr {$sy / [llength $points]}]

    set best -1
    set best_distance inf
    set index 0
    foreach spare [dict get $free $kind] {
        lassign $spare inst region cluster sx sy
        if {$region ni $kept_regions} {
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        puts "eco: FAIL no free $kind spare outside [join $kept_regions {, }] for $name"
        exit 1
    }
    lassign [lindex [dict get $free $kind] $best] inst region cluster sx sy
    dict set free $kind [lreplace [dict get $free $kind] $best $best]
    dict set gate_place $output [list $sx $sy]

    # Take the inputs off the tie and onto their nets, and the output onto its new net. The spares and
    # their ties are dont_touch against repair, which also bars these edits, so the flag comes off the
    # cell used and its tie net.
    $inst setDoNotTouch 0
    foreach {pin role} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        set net [any_net $role]
        $iterm connect $net
        dict set changed [$net getName] 1
    }
    set out_term ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out_term $iterm }
    }
    $out_term connect [dict get $new_nets $output]
    dict set changed eco_$output 1

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    lappend used_list [list [$inst getName] [[$inst getMaster] getName] $region $cluster $name \
        [format %.2f [expr {double($sx) / $dbu}]] [format %.2f [expr {double($sy) / $dbu}]] \
        [format %.2f [expr {$best_distance / double($dbu)}]] {*}$pins]
    puts [format "eco: %-16s %-6s on %-34s region %-9s %.1f um from its pins" $name $kind [$inst getName] $region [expr {$best_distance / double($dbu)}]]
}

# Move the existing pins
foreach {inst_name pin from to} $moves {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne [net_of $from]} {
        puts "eco: FAIL $inst_name/$pin is on [$old getName], not [[net_of $from] getName] ($from)"
        exit 1
    }
    $iterm disconnect
    $iterm connect [any_net $to]
    dict set changed [$old getName] 1
    dict set changed [[any_net $to] getName] 1
    puts "eco: $inst_name/$pin moved from [$old getName] to [[any_net $to] getName]"
}

# Leave spares in every region
set left [dict create]
dict for {kind spares} $free {
    foreach spare $spares {
        dict incr left [lindex $spare 1]
    }
}
dict for {region count} $region_spares {
    if {![dict exists $left $region] || [dict get $left $region] == 0} {
        puts "eco: FAIL region $region has no unused spare gate left"
        exit 1
    }
}

# Write the spares used and the nets whose connections changed
set file [open $out/spares_used.txt w]
puts $file "# spare cell, cell, region, cluster, function, x um, y um, distance to its pins um, pin=net of each pin"
foreach entry $used_list {
    puts $file [join $entry " "]
}
close $file
set file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts "eco: [llength $used_list] spare cells used, [dict size $changed] nets change their connections"

write_db $out/connected.odb
write_def $out/connected.def
puts "eco: wrote $out/connected.odb and $out/connected.def"

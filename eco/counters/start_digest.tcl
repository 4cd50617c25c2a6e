# Digest of the released layout, the start of the counter change

source flow/settings.tcl
source eco/counters/digest.tcl

read_db $::env(ECO_START)
set digest [layout_digest [ord::get_db_block] $::env(ECO_BUILD)/start_dump.txt]
puts "start_digest: $::env(ECO_START) $digest"
if {[info exists ::env(ECO_DIGEST_OUT)]} {
    set file [open $::env(ECO_DIGEST_OUT) w]
    puts $file "$digest  netlist and placement of build/rx_lane/eco.odb, release 2.0"
    close $file
}

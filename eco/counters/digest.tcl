# Digest of a layout's netlist and placement

# Write every cell with its place and its pins' nets, sorted, and return the file's SHA-256
proc layout_digest {block dump} {
    set lines {}
    foreach inst [$block getInsts] {
        set location [$inst getLocation]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins "[[$iterm getMTerm] getName]=[$net getName]" }
        }
        lappend lines "[$inst getName] [[$inst getMaster] getName] [join $location { }] [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]"
    }
    set file [open $dump w]
    puts $file [join [lsort $lines] "\n"]
    close $file
    return [lindex [exec sha256sum $dump] 0]
}

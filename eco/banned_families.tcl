# Banned cell families

# Read the families that the kit update bans, as a dictionary of patterns by family name
proc read_banned_families {path} {
    set families {}
    set list [open $path]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set colon [string first : $line]
        dict set families [string trim [string range $line 0 [expr {$colon - 1}]]] [string range $line [expr {$colon + 1}] end]
    }
    close $list
    return $families
}

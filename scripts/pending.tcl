# Items of the signoff/pending rows keyed SCRIPT.NAME.ITEM, NAME being the
# configuration that SIGNOFF_NAME gives. A miss of such an item is open.
proc pending_items {script} {
    set prefix $script.$::env(SIGNOFF_NAME).
    set items {}
    if {[file exists signoff/pending]} {
        set channel [open signoff/pending]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(\S+)} $line - key] && [string first $prefix $key] == 0} {
                lappend items [string range $key [string length $prefix] end]
            }
        }
        close $channel
    }
    return $items
}

# WIDE TREE NETS IN TWO
# The builder's last H-tree level drives up to 23 cluster buffers from one
# buffer. On the earlier base's global routes the free-running registers
# from 50 to 75 ps after their mean all hung below two such nets
# (clknet_6_20__leaf and clknet_6_21__leaf_aclk_regs, 16 and 21 cluster
# buffers, 142 um of routed wire each; runs/route_clock.rst). A tree net
# whose loads are all buffers, with at least CTS_SPLIT_LOADS of them over a
# span (half perimeter of their pins) of at least CTS_SPLIT_SPAN um, is
# therefore cut in two across its longer side at the median load: the half
# nearer its buffer keeps it, and the other half gets a copy of the buffer
# at its centre, fed from the same input net.

proc split_wide_tree_nets {} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set min_loads $::env(CTS_SPLIT_LOADS)
    set min_span [expr {$::env(CTS_SPLIT_SPAN) * $dbu}]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {[llength $loads] >= $min_loads} {
            lappend wide [list $net $driver $loads]
        }
    }
    set split {}
    foreach entry $wide {
        lassign $entry net driver loads
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height < $min_span} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
        set centres {}
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
            lappend centres [list $cx $cy]
        }
        lassign [$driver getAvgXY] found dx dy
        set distances [lmap c $centres {expr {abs([lindex $c 0] - $dx) + abs([lindex $c 1] - $dy)}}]
        set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
        lassign [lindex $centres $far] cx cy
        set input [[[$driver getInst] findITerm A] getNet]
        set name [$net getName]_split
        set copy_net [add_clock_buffer ${name}_buf $name $input $cx $cy]
        foreach point [lindex $groups $far] {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend split [format "%-44s %3d loads over %6.1f um: %3d to a copy at (%.1f, %.1f)" \
            $name [llength $loads] [expr {double($width + $height) / $dbu}] \
            [llength [lindex $groups $far]] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    return $split
}

set split [split_wide_tree_nets]
puts "cts: [llength $split] wide tree nets cut in two"
report_to cts_split.txt {
    puts [join $split "\n"]
}

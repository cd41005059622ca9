# LEAF BUFFERS AT THEIR SINKS
# The global router gives the clock layers (M4 to M7) only to clock nets
# that clock no register directly; a leaf net is routed as a signal net,
# mostly on M2 and M3 at 36 to 46 ohm/um. The builder's level balancing put
# the leaf buffers of the bank ports' gated sub-trees near their gates, a
# median 7.6 um and up to 49 um from their sinks, so those leaf nets carried
# the distance on the lower layers and reached 219 ps of slew at TT against
# 60 ps (runs/clock_leaf_wires.rst). Each buffer that drives a leaf net and
# stands further than CTS_LEAF_DISTANCE from its sinks' centre moves to that
# centre, with the builder's dummy loads on the net, so that the distance is
# carried by its input net, which is routed on the clock layers. The
# branches are balanced afterwards (cts_balance.tcl) on the moved cells.

# The centre of a leaf net's sinks in database units, with its dummy loads,
# or "" where the net drives a clock buffer, gate or macro (no leaf).
proc leaf_sinks {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dummy_load $inst]} {
            lappend loads $inst
            continue
        }
        if {[$master isBlock] || [tree_cell $inst]} {
            return ""
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            return ""
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $loads $count]
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc move_leaf_buffers {limit_um} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set leaves 0
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set sinks [leaf_sinks $net]
        if {$sinks eq ""} {
            continue
        }
        incr leaves
        lassign $sinks x y loads count
        set box [$buffer getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance <= $limit_um} {
            continue
        }
        place_centred $buffer $x $y
        foreach load $loads {
            place_centred $load $x $y
        }
        incr moved
        lappend lines [format "%-72s %3d sinks  moved %6.1f um" [$net getName] $count $distance]
    }
    puts "cts: $moved of $leaves leaf buffers moved to their sinks' centre"
    report_to cts_leaf_moves.txt {
        puts "leaf nets: $leaves"
        puts "leaf buffers moved (over $limit_um um from their sinks' centre): $moved"
        puts [join $lines "\n"]
    }
}

move_leaf_buffers $::env(CTS_LEAF_DISTANCE)

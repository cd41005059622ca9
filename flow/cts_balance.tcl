# BRANCH BALANCE
# The builder balances the levels of the gates' tree, not its delays, so the
# gates' branches arrived from 362 to 505 ps at SS and the macros from
# 309 ps, against 442 ps for the free-running registers. Each branch, and
# each macro's clock buffer, is brought to the free-running registers' mean
# arrival: a late one takes its clock from the net higher in the tree that
# brings it nearest, an early one gets a buffer ahead of its clock pin for
# each CTS_DELAY_STEP it leads by. A second round corrects what the first
# misjudged. A buffer of its own beside a moved gate kept the higher net's
# wire off the gate's clock pin but undid the move, and the branches did
# not settle.
# A higher net takes a gate only while it has fewer than CTS_BRANCH_FANOUT
# loads. Without a cap, one delay net took 33 gates of the drain's reorder
# slots over 45 um and reached 157 ps of slew at TT on estimated wires; a
# branch left late stays inside the free-running registers' spread.
# The clock-tree stage balances on placement estimates and the global route
# again on the routes (flow/groute.tcl); each estimates the parasitics
# before it calls balance_branches, whose delay buffers take prefix's name.

# The clock gate or macro clock buffer whose output a clock net hangs
# below, through buffers only.
proc branch_head {net} {
    global branch_heads
    set name [$net getName]
    if {[dict exists $branch_heads $name]} {
        return [dict get $branch_heads $name]
    }
    set head ""
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set head $inst
        } elseif {[string match BUF* $master]} {
            set head [branch_head [[$inst findITerm A] getNet]]
        }
    }
    dict set branch_heads $name $head
    return $head
}

# Sum and count of the late arrivals of each branch's sinks, and of the
# free-running registers under the key "free".
proc branch_arrivals {} {
    global branch_heads
    set branch_heads {}
    set branches {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set arrival [get_property $pin arrival_max_rise]
        if {[string match ICG* [[$inst getMaster] getName]] || $net eq "NULL" || $arrival eq ""} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                error "cts: macro [$inst getName] has no clock buffer"
            }
            set head [$driver getInst]
        } else {
            set head [branch_head $net]
        }
        set key [expr {$head eq "" ? "free" : [$head getName]}]
        if {![dict exists $branches $key]} {
            dict set branches $key [list 0.0 0 $head]
        }
        lassign [dict get $branches $key] sum count
        dict set branches $key [list [expr {$sum + $arrival}] [incr count] $head]
    }
    return $branches
}

proc balance_branches {tolerance step prefix} {
    global balance_buffers
    set branches [branch_arrivals]
    lassign [dict get $branches free] sum count
    set target [expr {$sum / $count}]
    set moved 0
    set delayed 0
    dict for {key entry} $branches {
        if {$key eq "free"} {
            continue
        }
        lassign $entry sum count head
        set offset [expr {$sum / $count - $target}]
        set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
        set clock_pin [$head findITerm $input]
        set here [get_property [get_pins "[$head getName]/$input"] arrival_max_rise]
        lassign [$head getLocation] x y
        if {$offset > $tolerance} {
            set net [$clock_pin getNet]
            set best ""
            set best_error $offset
            for {set level 0} {$level < 4} {incr level} {
                set driver [net_driver $net]
                if {$driver eq ""} {
                    break
                }
                set driver [$driver getInst]
                if {![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
                set up [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
                set error [expr {$offset - ($here - $up)}]
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {abs($error) < abs($best_error) && $loads < $::env(CTS_BRANCH_FANOUT)} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best ne ""} {
                $clock_pin disconnect
                $clock_pin connect $best
                incr moved
            }
        } elseif {$offset < -$tolerance} {
            set count [expr {int(round(-$offset / $step))}]
            if {$count == 0} {
                continue
            }
            set net [$clock_pin getNet]
            $clock_pin disconnect
            for {set i 0} {$i < $count} {incr i} {
                set name ${prefix}_[incr balance_buffers]
                set net [add_clock_buffer $name ${name}_net $net $x $y]
            }
            $clock_pin connect $net
            incr delayed
        }
    }
    puts [format "cts: branches to %.1f ps, %d taken from higher nets, %d delayed" $target $moved $delayed]
}

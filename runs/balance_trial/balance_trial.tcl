# BALANCE TRIAL (scratch, outside the flow)
# Sourced after flow/route_clock.tcl, which sources flow/cts_balance.tcl:
# these procedures replace the flow's branch_arrivals, balance_branches and
# balance_on_routes with the trial's, and add the trial's own. Every other
# procedure is the flow's. See README.rst in this folder.

# Sum and count of the late arrivals of each branch's sinks, and of the
# free-running registers under the key "free".
proc branch_arrivals {} {
    global branch_heads
    set branch_heads {}
    set ::free_arrivals {}
    set ::all_min 1e9
    set ::all_max -1e9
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
        if {$key eq "free"} { lappend ::free_arrivals $arrival }
        if {$arrival < $::all_min} { set ::all_min $arrival }
        if {$arrival > $::all_max} { set ::all_max $arrival }
        if {![dict exists $branches $key]} {
            dict set branches $key [list 0.0 0 $head]
        }
        lassign [dict get $branches $key] sum count
        dict set branches $key [list [expr {$sum + $arrival}] [incr count] $head]
    }
    return $branches
}

# Scratch variant: a late branch goes to the higher net whose estimate,
# after delay buffers for an estimated lead, leaves the smallest residual;
# one gate per net a round; no net whose nearest pin is over reach um away.
proc nearest_pin_um {net x y} {
    return [lindex [nearest_pin $net $x $y] 0]
}

proc nearest_pin {net x y} {
    set best 1e12
    set at [list $x $y]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $best} { set best $d; set at [list $px $py] }
    }
    return [list [expr {$best / 1000.0}] {*}$at]
}

proc balance_branches {tolerance step prefix} {
    global balance_buffers
    set reach 80.0
    set near 10.0
    set branches [branch_arrivals]
    lassign [dict get $branches free] sum count
    set target [mid_target]
    set moved 0
    set delayed 0
    set taken {}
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
        if {$offset > 25.0} {
            set net [$clock_pin getNet]
            set best ""
            set best_residual $offset
            set best_count 0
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
                if {$loads >= $::env(CTS_BRANCH_FANOUT) || [$net getName] in $taken
                    || $error < -4 * $step - $tolerance
                    || [nearest_pin_um $net $x $y] > $reach} {
                    continue
                }
                set n [expr {max(0, int(round(-$error / $step)))}]
                if {[nearest_pin_um $net $x $y] > $near} {
                    set n [expr {max(1, $n)}]
                }
                set residual [expr {abs($error + $n * $step)}]
                if {$error + $n * $step > $tolerance} {
                    set residual [expr {$error + $n * $step}]
                }
                if {$residual < $best_residual} {
                    set best $net
                    set best_residual $residual
                    set best_count $n
                    set best_error $error
                }
            }
            if {$best ne ""} {
                puts [format "MOVE %s offset %+.1f est_error %+.1f with %d buffers from %s to %s (loads before %d, %.1f um)" [$head getName] $offset $best_error $best_count [[$clock_pin getNet] getName] [$best getName] [expr {[llength [$best getITerms]] - 1}] [nearest_pin_um $best $x $y]]
                lappend taken [$best getName]
                $clock_pin disconnect
                set net $best
                lassign [nearest_pin $best $x $y] d px py
                for {set i 0} {$i < $best_count} {incr i} {
                    set name ${prefix}_[incr balance_buffers]
                    if {$i == 0 && $d > $near} {
                        set net [add_clock_buffer $name ${name}_net $net $px $py]
                    } else {
                        set net [add_clock_buffer $name ${name}_net $net $x $y]
                    }
                }
                $clock_pin connect $net
                incr moved
            }
        } elseif {$offset < -$tolerance} {
            set count [expr {int(round(-$offset / $step))}]
            if {$count == 0} {
                continue
            }
            set net [$clock_pin getNet]
            puts [format "DELAY %s offset %+.1f by %d buffers on %s" [$head getName] $offset $count [$net getName]]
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

# Every branch's offset, one line each, for reading moves against results.
proc dump_branch_offsets {tag} {
    set branches [branch_arrivals]
    lassign [dict get $branches free] sum count
    set target [mid_target]
    dict for {key entry} $branches {
        if {$key ne "free"} {
            lassign $entry s c
            puts [format "OFFSET %s %s %+.1f %d" $tag $key [expr {$s / $c - $target}] $c]
        }
    }
    puts [format "SINKS %s target %.1f all sinks %.1f to %.1f, spread %.1f" $tag $target $::all_min $::all_max [expr {$::all_max - $::all_min}]]
}

proc mid_target {} {
    set f [lsort -real $::free_arrivals]
    set n [llength $f]
    return [expr {([lindex $f [expr {$n / 100}]] + [lindex $f [expr {$n - 1 - $n / 100}]]) / 2.0}]
}

proc balance_on_routes {rounds name} {
    global build dummies
    report_to ${name}_before.txt {
        report_branch_offsets
    }
    for {set round 0} {$round < $rounds} {incr round} {
        global_route -start_incremental
        balance_branches 12 $::env(CTS_DELAY_STEP) delaybuf_route
        puts "route_clock: [remove_idle_clock_buffers $dummies] idle clock buffers removed"
        detailed_placement
        global_route -end_incremental -congestion_report_file $build/reports/route_congestion_clock.rpt
        global_connect
        estimate_parasitics -global_routing
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        puts "=== after round $round"
        report_branch_offsets
        dump_branch_offsets r$round
    }
    # The edits above were made outside the resizer, whose parasitics state
    # keeps them as pending, and a parasitics estimate from the global routes
    # leaves that state as it is, so the next repair stopped on EST-0104
    # (inconsistent parasitics state). An estimate on placement clears it;
    # the estimate from the routes then replaces it.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_to ${name}_after.txt {
        report_branch_offsets
    }
}

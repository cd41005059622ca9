# CLOCK BRANCHES ON GLOBAL ROUTES
# The clock-tree stage balances the gates' branches and the macros' clock
# buffers against the free-running registers on placement estimates, which
# take each clock net as a Steiner tree on M5. The routed clock nets above
# the leaves run up to 2.5 times that length (clknet_1_0_0_aclk: 141 um of
# wire where a Steiner tree of its pins is about 67 um, runs/route_clock.rst),
# so the routed base clocked bank 8's read slot registers 54 ps after
# a channel return register where the estimate had them 41 ps ahead. The
# global routes carry the same detours: on them the same pair stood 54 ps
# apart, and every branch read was within 15 ps of its routed offset from
# the free-running registers, about 35 ps later as a whole. So the branches
# are balanced again here, on the global routes, with the clock-tree
# rules of their own (balance_branches_on_routes below). A branch that takes
# its clock from a higher net leaves the delay buffers that it hung below
# idle; those are removed, as is any other tree buffer left driving nothing,
# except the tree builder's dummy loads, which drove nothing before.
# Expects the block, the func_slow scene and global routes with their
# parasitics; leaves the routes and parasitics renewed.

source flow/clock_nets.tcl
source flow/cts_balance.tcl
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
sta::set_cmd_scene func_slow

# The clock port that a clock net hangs below, through buffers, inverters
# and gates, or "".
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[info exists clock_ports($name)]} {
        return $clock_ports($name)
    }
    set port ""
    set driver [net_driver $net]
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
    } else {
        set inst [$driver getInst]
        foreach input {A CLK} {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [tree_cell $inst] && [$iterm getNet] ne "NULL"} {
                set port [clock_port [$iterm getNet]]
                break
            }
        }
    }
    set clock_ports($name) $port
    return $port
}

# Clock buffers and inverters that drive no load.
proc idle_clock_buffers {} {
    global block
    set idle {}
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
            && [[$inst findITerm A] getNet] ne "NULL"
            && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"
            && [dummy_load $inst]} {
            lappend idle $inst
        }
    }
    return $idle
}

# Removes the clock buffers left idle that are not in keep (names), until
# none is left, and returns how many went.
proc remove_idle_clock_buffers {keep} {
    set removed 0
    while 1 {
        set gone 0
        foreach inst [idle_clock_buffers] {
            if {[$inst getName] in $keep} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && [llength [$output getITerms]] == 0
                && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr gone
        }
        if {!$gone} {
            break
        }
        incr removed $gone
    }
    return $removed
}

# Late arrivals at SS of the registers clocked from aclk through buffers
# only (no gate), sorted.
proc free_register_arrivals {} {
    set free {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
            || [branch_head $net] ne "" || [clock_port $net] ne "aclk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend free $arrival
        }
    }
    if {[llength $free] == 0} {
        error "route_clock: no free-running aclk register has an arrival"
    }
    return [lsort -real $free]
}

# The arrival that the branches are balanced to on the routes: the middle of
# the free-running aclk registers' 1% to 99% arrivals. Their mean lies near
# the early end of that span (428.8 ps in 400.0 to 497.2 ps on the base's
# routes of ee3b5b4), and a spread limit over all sinks leaves the branches
# room only around its middle (runs/relayout.rst, fifth balance trial).
proc route_target {free} {
    set n [llength $free]
    return [expr {([lindex $free [expr {$n / 100}]] + [lindex $free [expr {$n - 1 - $n / 100}]]) / 2.0}]
}

# Each branch's mean arrival against the balance target, and the
# free-running registers' own spread, at the current scene.
proc report_branch_offsets {} {
    set branches [branch_arrivals]
    set free [free_register_arrivals]
    set target [route_target $free]
    set rows {}
    dict for {key entry} $branches {
        if {$key ne "free"} {
            lassign $entry branch_sum branch_count
            lappend rows [list [expr {$branch_sum / $branch_count - $target}] $branch_count $key]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set over 0
    foreach row $rows {
        if {[lindex $row 0] > 50.0} {
            incr over
        }
    }
    set n [llength $free]
    set sum 0.0
    foreach arrival $free {
        set sum [expr {$sum + $arrival}]
    }
    puts [format "free-running aclk register arrivals: min %.1f, 1%% %.1f, 99%% %.1f, max %.1f ps" \
        [lindex $free 0] [lindex $free [expr {$n / 100}]] [lindex $free [expr {$n - 1 - $n / 100}]] [lindex $free end]]
    set late [lrange [lreverse $rows] 0 9]
    puts [format "free-running aclk registers: %d, mean arrival %.1f ps, balance target %.1f ps" \
        $n [expr {$sum / $n}] $target]
    puts [format "branches: %d, from %+.1f to %+.1f ps of the target, %d over +50 ps" [llength $rows] \
        [lindex $rows 0 0] [lindex $rows end 0] $over]
    puts "latest branches (offset ps, sinks, head):"
    foreach row $late {
        puts [format "  %+7.1f %5d  %s" {*}$row]
    }
    puts "earliest branches:"
    foreach row [lrange $rows 0 4] {
        puts [format "  %+7.1f %5d  %s" {*}$row]
    }
}

# The pin of net nearest to x y (database units, by instance origin), as
# {distance_um px py}.
proc nearest_pin {net x y} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set at [list $x $y]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < $best} {
            set best $d
            set at [list $px $py]
        }
    }
    if {$best eq ""} {
        return [list 1e12 $x $y]
    }
    return [list [expr {double($best) / $dbu}] {*}$at]
}

# BALANCE ON THE ROUTES
# The clock-tree stage's rules (flow/cts_balance.tcl) did not settle the
# branches on the base's routes of ee3b5b4: each move hangs a gate and a
# wire of up to 60 um on a net high in the tree, which slows that net for
# every branch below it, so the branches that no round touched drifted later
# by a median of 36.8 ps over four rounds, and moves that overshot swung
# back (runs/relayout.rst). On the same tree these rules settled them from
# the second round, with the latest clock pin at 544.0 ps against 573.2:
# - only a branch more than late_ps after the target moves; an early one
#   gets a delay buffer for each step it leads by, as in the tree stage;
# - a late branch takes the higher net (up to four levels, nearest pin
#   within reach_um, fewer than CTS_BRANCH_FANOUT loads, one gate a net a
#   round) whose estimate leaves the smallest residual after whole delay
#   buffers of step, at most about four of them, added in the same round;
# - where that net's nearest pin is more than near_um from the gate, the
#   first of those buffers stands at that pin and drives the long wire, so
#   that the higher net takes a short stub only.
proc balance_branches_on_routes {tolerance step prefix} {
    global balance_buffers
    set late_ps 25.0
    set reach_um 80.0
    set near_um 10.0
    set most_buffers 4
    set branches [branch_arrivals]
    set target [route_target [free_register_arrivals]]
    set moved 0
    set delayed 0
    set added 0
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
        if {$offset > $late_ps} {
            set net [$clock_pin getNet]
            set best ""
            set best_residual $offset
            set best_count 0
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
                set distance [lindex [nearest_pin $net $x $y] 0]
                if {$loads >= $::env(CTS_BRANCH_FANOUT) || [$net getName] in $taken
                    || $error < -$most_buffers * $step - $tolerance || $distance > $reach_um} {
                    continue
                }
                set n [expr {max(0, int(round(-$error / $step)))}]
                if {$distance > $near_um} {
                    set n [expr {max(1, $n)}]
                }
                set residual [expr {abs($error + $n * $step)}]
                if {$residual < $best_residual} {
                    set best $net
                    set best_residual $residual
                    set best_count $n
                }
            }
            if {$best ne ""} {
                lappend taken [$best getName]
                $clock_pin disconnect
                set net $best
                lassign [nearest_pin $best $x $y] distance px py
                for {set i 0} {$i < $best_count} {incr i} {
                    set name ${prefix}_[incr balance_buffers]
                    if {$i == 0 && $distance > $near_um} {
                        set net [add_clock_buffer $name ${name}_net $net $px $py]
                    } else {
                        set net [add_clock_buffer $name ${name}_net $net $x $y]
                    }
                    incr added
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
            $clock_pin disconnect
            for {set i 0} {$i < $count} {incr i} {
                set name ${prefix}_[incr balance_buffers]
                set net [add_clock_buffer $name ${name}_net $net $x $y]
                incr added
            }
            $clock_pin connect $net
            incr delayed
        }
    }
    puts [format "route_clock: branches to %.1f ps, %d taken from higher nets, %d delayed, %d delay buffers" \
        $target $moved $delayed $added]
}

# Balance rounds on the global routes, with the branch offsets before and
# after in reports/NAME_before.txt and NAME_after.txt. The tree builder's
# dummy loads, idle from the start, are kept; buffers left idle by a round
# are removed.
set dummies [lmap inst [idle_clock_buffers] {$inst getName}]
set balance_buffers 0
proc balance_on_routes {rounds name} {
    global build dummies
    report_to ${name}_before.txt {
        report_branch_offsets
    }
    for {set round 0} {$round < $rounds} {incr round} {
        global_route -start_incremental
        balance_branches_on_routes 12 $::env(CTS_DELAY_STEP) delaybuf_route
        puts "route_clock: [remove_idle_clock_buffers $dummies] idle clock buffers removed"
        detailed_placement
        global_route -end_incremental -congestion_report_file $build/reports/route_congestion_clock.rpt
        global_connect
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        puts "route_clock: after round [expr {$round + 1}] of $name"
        report_branch_offsets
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

balance_on_routes $::env(ROUTE_CLOCK_ROUNDS) route_clock

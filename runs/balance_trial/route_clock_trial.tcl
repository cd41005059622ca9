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
# stage's rules (flow/cts_balance.tcl). A branch that takes its clock from a
# higher net leaves the delay buffers that it hung below idle; those are
# removed, as is any other tree buffer left driving nothing, except the
# tree builder's dummy loads, which drove nothing before.
# Expects the block, the func_slow scene and global routes with their
# parasitics; leaves the routes and parasitics renewed.

source flow/clock_nets.tcl
source runs/balance_trial/cts_balance_trial.tcl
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

# Each branch's mean arrival against the free-running registers' mean, and
# the free-running registers' own spread, at the current scene.
proc report_branch_offsets {} {
    set branches [branch_arrivals]
    lassign [dict get $branches free] sum count
    set target [expr {$sum / $count}]
    set rows {}
    dict for {key entry} $branches {
        if {$key ne "free"} {
            lassign $entry branch_sum branch_count
            lappend rows [list [expr {$branch_sum / $branch_count - $target}] $branch_count $key]
        }
    }
    set rows [lsort -real -index 0 $rows]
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
    set free [lsort -real $free]
    set n [llength $free]
    puts [format "free-running aclk register arrivals: min %.1f, 1%% %.1f, 99%% %.1f, max %.1f ps" \
        [lindex $free 0] [lindex $free [expr {$n / 100}]] [lindex $free [expr {$n - 1 - $n / 100}]] [lindex $free end]]
    set late [lrange [lreverse $rows] 0 9]
    puts [format "free-running registers: %d, mean arrival %.1f ps" $count $target]
    puts [format "branches: %d, from %+.1f to %+.1f ps of that mean" [llength $rows] \
        [lindex $rows 0 0] [lindex $rows end 0]]
    puts "latest branches (offset ps, sinks, head):"
    foreach row $late {
        puts [format "  %+7.1f %5d  %s" {*}$row]
    }
    puts "earliest branches:"
    foreach row [lrange $rows 0 4] {
        puts [format "  %+7.1f %5d  %s" {*}$row]
    }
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



set kit $::env(PLATFORM_DIR)
set db $::env(CHECK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]

# VIEWS
# One corner a session, so that no other corner's delays stand in.
source flow/vt.tcl
source flow/vtclose_cells.tcl
read_corner_libraries $corner
read_rvt_libraries $corner
read_db $db
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/lacewing_func.sdc
# CHECK_SPEF names an extraction; "global" takes the global routes kept in
# the database (a global route stage's result) on the flow's layers.
set wires estimated
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq "global"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -global_routing
    set wires "global-route"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set wires extracted
} else {
    estimate_parasitics -placement
}

# Misses under a key listed in signoff/pending for this configuration are
# reported as open.
source scripts/pending.tcl
set pending [pending_items clock_report]
set failures {}
set open {}
proc fail {text {key structure}} {
    global failures open pending
    if {$key in $pending} {
        lappend open $text
        puts "OPEN $text (listed in signoff/pending)"
    } else {
        lappend failures $text
        puts "FAIL $text"
    }
}

# BRANCHES
# A sink's branch is the clock gate or port that its clock reaches it from,
# through buffers and inverters only.
set block [ord::get_db_block]
set branch_of_net {}
proc branch_of {net} {
    global branch_of_net
    set name [$net getName]
    if {[dict exists $branch_of_net $name]} {
        return [dict get $branch_of_net $name]
    }
    set branch ""
    set levels 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set branch [list "port [$bterm getName]" 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {$branch ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set input [lindex [lmap term [$inst getITerms] {
                expr {[$term isInputSignal] ? $term : [continue]}
            }] 0]
            lassign [branch_of [$input getNet]] source levels
            set branch [list $source [incr levels]]
        } elseif {[string match ICG* $master]} {
            set branch [list "gate [$inst getName]" 0]
        } else {
            set branch [list "driver [$inst getName] ($master)" 0]
        }
    }
    if {$branch eq ""} {
        set branch [list "undriven $name" 0]
    }
    dict set branch_of_net $name $branch
    return $branch
}

# SINKS
# Every clock pin of a flip-flop, clock gate or macro, with its latest and
# earliest rising arrival and its slew.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[get_full_name $pin] has no clock net"
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        fail "[get_full_name $pin] has no arrival"
        continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set kind register
    if {[string match ICG* $master]} {
        set kind gate
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
    }
    lassign [branch_of $net] branch levels
    lappend sinks [list [get_property [lindex $clocks 0] name] $branch $kind $late $early $levels \
        [get_property $pin slew_max_rise] [get_full_name $pin]]
}
if {[llength $sinks] == 0} {
    fail "no clock sinks in $db"
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# BY DOMAIN AND BRANCH
set lines {}
lappend lines "clock tree of $db at $corner, $wires wires"
lappend lines ""
lappend lines [format "%-5s %-44s %-8s %6s %7s %7s %7s %6s %6s %6s" \
    clock branch kind sinks min mean max spread levels slew]
set groups {}
foreach sink $sinks {
    lassign $sink clock branch kind late early levels slew
    dict lappend groups [list $clock $branch $kind] $sink
}
set domain_registers {}
foreach key [lsort [dict keys $groups]] {
    lassign $key clock branch kind
    set members [dict get $groups $key]
    lassign [stats [lmap member $members {lindex $member 3}]] count low mean high
    lassign [stats [lmap member $members {lindex $member 5}]] - fewest - most
    lassign [stats [lmap member $members {lindex $member 6}]] - - - worst_slew
    lappend lines [format "%-5s %-44s %-8s %6d %7.1f %7.1f %7.1f %6.1f %2d-%-3d %6.1f" \
        $clock $branch $kind $count $low $mean $high [expr {$high - $low}] $fewest $most $worst_slew]
    if {$kind ne "gate"} {
        foreach member $members {
            dict lappend domain_registers $clock $member
        }
    }
    if {$branch eq "" || [string match undriven* $branch] || [string match driver* $branch]} {
        fail "$count $kind sinks of $clock reached from $branch"
    }
    if {$most == 0 && $count > 16} {
        fail "$count $kind sinks of $clock on $branch have no clock buffer before them"
    }
}

# SKEW BY DOMAIN
# Skew is the spread of the late arrivals among every register and macro of
# a clock. The last column adds the derates, latest late against earliest
# early arrival.
lappend lines ""
lappend lines [format "%-5s %6s %9s %9s %9s %9s %9s  %s" clock sinks earliest mean latest skew "with ocv" "latest sink"]
foreach clock [lsort [dict keys $domain_registers]] {
    set members [dict get $domain_registers $clock]
    lassign [stats [lmap member $members {lindex $member 3}]] count earliest mean latest
    lassign [stats [lmap member $members {lindex $member 4}]] - early_earliest
    set last [lindex [lsort -real -index 3 $members] end 7]
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%-5s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock $count $earliest $mean \
        $latest $skew [expr {$latest - $early_earliest}] $last]
    if {$clock eq "aclk" && $skew_limit ne "" && $skew > $skew_limit} {
        fail [format "aclk skew %.1f ps over %.1f ps at %s" $skew $skew_limit $corner] skew
    }
}
if {![dict exists $domain_registers aclk]} {
    fail "no aclk registers"
}

# SLEW
# The clock pins over the slew limit, the worst ten with the net that feeds
# them, its pin count and the half perimeter of its pins.
set over {}
if {$slew_limit ne ""} {
    set over [lsort -real -decreasing -index 6 [lmap sink $sinks {
        expr {[lindex $sink 6] > $slew_limit ? $sink : [continue]}
    }]]
}
lappend lines ""
if {$slew_limit ne ""} {
    lappend lines [format "clock pins over %.0f ps of slew at %s: %d" $slew_limit $corner [llength $over]]
} else {
    lappend lines "clock pin slew not held to a limit at $corner"
}
foreach sink [lrange $over 0 9] {
    set pin [get_pins [lindex $sink 7]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    lappend lines [format "  %6.1f ps  %-60s %-36s %4d pins %7.1f um" [lindex $sink 6] [lindex $sink 7] \
        [$net getName] [llength [$net getITerms]] [ord::dbu_to_microns $span]]
}
if {[llength $over]} {
    fail [format "%d clock pins over %.0f ps of slew at %s" [llength $over] $slew_limit $corner] slew
}

if {$skew_limit eq ""} {
    lappend lines "skew not held to a limit at $corner"
}
set text [join $lines "\n"]
puts $text
if {$report ne ""} {
    set channel [open $report w]
    puts $channel $text
    puts $channel ""
    puts $channel "failures: [llength $failures], open: [llength $open]"
    foreach failure [lrange [concat $failures $open] 0 49] {
        puts $channel "  $failure"
    }
    close $channel
}
puts "clock_report: [llength $failures] failed, [llength $open] open, at $corner on $db"
if {[llength $failures]} {
    exit 1
}

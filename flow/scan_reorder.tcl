# SCAN REORDER
# Each chain keeps the flip-flops that placement gave it, but walks them
# leaf by leaf of the clock tree, the leaves in the depth-first order of the
# tree and each leaf in bands of eight rows. Consecutive leaves then share
# the lowest common buffer that the chain allows, so the clock path that the
# two stages of a crossing do not share stays short. Ordered by place alone,
# a chain stepped between leaves at almost every stage, and 8,474 hold
# buffers followed, nearly all of them at scan inputs.
set block [ord::get_db_block]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Depth-first order of every clock net below the clock ports, through
# buffers, inverters and clock gates, children taken from west to east.
# Each net below a clock gate is also listed in the global gated_nets.
proc clock_order {} {
    global block gated_nets
    set order {}
    set gated_nets {}
    set pending {}
    foreach port {pclk aclk} {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} {
            lappend pending [list $net 0]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gated
        if {[dict exists $order [$net getName]]} {
            continue
        }
        dict set order [$net getName] [dict size $order]
        if {$gated} {
            dict set gated_nets [$net getName] 1
        }
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            set below [expr {$gated || [string match ICG* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [list [lindex [$inst getLocation] 0] [list [$output getNet] $below]]
                }
            }
        }
        set next {}
        foreach child [lsort -integer -index 0 $children] {
            lappend next [lindex $child 1]
        }
        set pending [concat $next $pending]
    }
    return $order
}
set clock_order [clock_order]

# THE LAST STAGE
# The last stage of a chain drives scan_out, so sign-off counts it among
# the registers on port paths, which must be clocked within 50 ps of their
# mean at every corner. Ending on the walk's last leaf put all fifteen
# aclk chains' ends behind clock gates, and the two worst port registers,
# bank 8's write-entry data (72.0 ps from the mean at SS) and engine 1's
# bypass (61.7 ps at TT), were the ends of chains 3 and 1
# (runs/scan_chain_ends.rst). So each chain
# ends instead on its flip-flop nearest the scan_out port buffer among
# those below no clock gate; a chain without one keeps its walk.
proc free_running_tail {walk buffer} {
    global gated_nets
    lassign [$buffer getLocation] bx by
    set best ""
    set best_distance 0
    foreach inst $walk {
        if {[dict exists $gated_nets [[[$inst findITerm CLK] getNet] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc read_chains {file} {
    set chains {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> index clock length]} {
            lappend chains [list $clock $length {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            lset chains end 2 [linsert [lindex $chains end 2] end $name]
        } elseif {$line ne ""} {
            error "scan: unreadable line in $file: $line"
        }
    }
    close $channel
    return $chains
}

proc leaf_walk {insts} {
    global band clock_order
    set leaves {}
    foreach inst $insts {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    dict for {net members} $leaves {
        if {![dict exists $clock_order $net]} {
            error "scan: clock net $net of [[lindex $members 0] getName] is not below a clock port"
        }
        lappend ordered [list [dict get $clock_order $net] $members]
    }
    set walk {}
    foreach entry [lsort -integer -index 0 $ordered] {
        set rows {}
        foreach inst [lindex $entry 1] {
            lassign [$inst getLocation] x y
            lappend rows [list $inst $x [expr {$y / $band}]]
        }
        foreach level [lsort -integer -unique [lmap row $rows {lindex $row 2}]] {
            set direction [expr {$level % 2 ? "-decreasing" : "-increasing"}]
            set members [lmap row $rows {expr {[lindex $row 2] == $level ? $row : [continue]}}]
            foreach row [lsort -integer $direction -index 1 $members] {
                lappend walk [lindex $row 0]
            }
        }
    }
    return $walk
}

set chains [read_chains $scan_chain_file]
set removed_buffers 0
set gated_tails 0
set inst_of {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set inst_of [string map {\\ ""} [$inst getName]] $inst
    }
}
set report [open $scan_reorder_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock length names
    set insts {}
    foreach name $names {
        if {![dict exists $inst_of $name]} {
            error "scan: chain $chain stage $name not found"
        }
        lappend insts [dict get $inst_of $name]
    }
    set input [[[lindex $insts 0] findITerm SI] getNet]

    # The port buffer of scan_out takes the new last stage.
    set out_port [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver [net_driver $out_port]
    if {$out_driver eq ""} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set out_pin [[$out_driver getInst] findITerm A]

    set walk [leaf_walk $insts]
    set tail [free_running_tail $walk [$out_driver getInst]]
    if {$tail eq ""} {
        incr gated_tails
    } else {
        set walk [concat [lsearch -all -inline -not -exact $walk $tail] [list $tail]]
    }
    set old_nets [list [$out_pin getNet]]
    foreach inst [lrange $insts 1 end] {
        lappend old_nets [[$inst findITerm SI] getNet]
    }
    foreach inst $insts {
        [$inst findITerm SI] disconnect
    }
    $out_pin disconnect
    set previous $input
    foreach inst $walk {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_pin connect $previous

    # Buffers that repair put on the old order's stage nets drive nothing now.
    while {[llength $old_nets]} {
        set old_nets [lassign $old_nets net]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver [net_driver $net]
        set loads [expr {[llength [$net getITerms]] - ($driver ne "")}]
        if {$loads || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed_buffers
        lappend old_nets $upstream
    }

    puts $report "chain $chain $clock [llength $walk]"
    foreach inst $walk {
        puts $report "  [string map {\\ ""} [$inst getName]]"
    }
}
close $report
puts "scan: [llength $chains] chains walked by clock leaf, $removed_buffers buffers of the old order removed"
puts "scan: [expr {[llength $chains] - $gated_tails}] chains end on a flip-flop below no clock gate, $gated_tails below a gate"

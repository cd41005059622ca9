# SCAN STITCH
# Chains follow placement: the aclk scan flip-flops are cut into 15 vertical
# stripes of equal count and each stripe is walked from south to north; the
# pclk flip-flops form chain 15. Each SDFH inverts, so a chain of odd length
# inverts its pattern. The chain list is written for the shift simulation.
set block [ord::get_db_block]
set aclk_chains 15

# Follows a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach pin {CLK A} {
            set iterm [[$driver getInst] findITerm $pin]
            if {$iterm ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        set net $input
    }
    return ""
}

set flops(aclk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {aclk pclk}} {
        error "scan: [$inst getName] has clock root '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y]
    set branch([$inst getName]) [[[$inst findITerm CLK] getNet] getName]
}

# CHAIN ORDER
# Within a stripe the walk runs east and west by turns in bands of eight
# rows, because a strict order by height would cross the whole stripe at
# almost every step.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {members} {
    global band
    set rows {}
    foreach member $members {
        lappend rows [linsert $member end [expr {int([lindex $member 2] / $band)}]]
    }
    set order {}
    set rows [lsort -integer -index 3 $rows]
    while {[llength $rows]} {
        set level [lindex $rows 0 3]
        set last [lsearch -integer -index 3 -not $rows $level]
        if {$last < 0} {
            set last [llength $rows]
        }
        set direction [expr {$level % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 1 [lrange $rows 0 $last-1]]
        set rows [lrange $rows $last end]
    }
    return $order
}

# Within a stripe the registers of one clock branch (the free clock or one
# clock gate's output) are walked together, branch after branch from south
# to north. A chain then crosses between branches, whose clocks arrive up to
# 150 ps apart, only a few times, where a walk by place alone crossed at
# almost every step and put that skew on thousands of shift paths.
proc branch_walk {members} {
    global branch
    set groups {}
    foreach member $members {
        dict lappend groups $branch([[lindex $member 0] getName]) $member
    }
    set ordered {}
    dict for {net group} $groups {
        set sum 0
        foreach member $group {
            set sum [expr {$sum + [lindex $member 2]}]
        }
        lappend ordered [list [expr {$sum / [llength $group]}] $group]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ordered] {
        lappend order {*}[serpentine [lindex $entry 1]]
    }
    return $order
}

set chains {}
set by_x [lsort -integer -index 1 $flops(aclk)]
set count [llength $by_x]
for {set chain 0} {$chain < $aclk_chains} {incr chain} {
    set first [expr {$chain * $count / $aclk_chains}]
    set last [expr {($chain + 1) * $count / $aclk_chains - 1}]
    lappend chains [branch_walk [lrange $by_x $first $last]]
}
lappend chains [branch_walk $flops(pclk)]

# STITCH
# The chain list gives each chain's index, clock and length, then its stages
# from scan_in to scan_out.
file mkdir [file dirname $scan_chain_file]
set report [open $scan_chain_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
        error "scan: chain $chain is empty"
    }

    # The RTL leaves scan_in unconnected, so the port may have no net yet.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }

    set names {}
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $names]"]
            [$inst findITerm QN] connect $previous
        }
        lappend names [string map {\\ ""} [$inst getName]]
    }

    # The RTL ties scan_out low through a tie cell and a buffer. Both go, and
    # the port takes the last flip-flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            error "scan: scan_out\[$chain\] was driven by [$inst getName]"
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
    $port connect $previous

    set clock [expr {$chain < $aclk_chains ? "aclk" : "pclk"}]
    puts $report "chain $chain $clock [llength $names]"
    foreach name $names {
        puts $report "  $name"
    }
}
close $report
puts "scan: [llength $flops(aclk)] aclk and [llength $flops(pclk)] pclk flip-flops in [llength $chains] chains"

# SCAN STITCH
# Chains follow placement: the aclk scan flip-flops are cut into 15 vertical
# stripes of equal count and each stripe is walked from south to north; the
# pclk flip-flops form chain 15. Each SDFH inverts, so a chain of odd length
# inverts its pattern. The chain list is written for the shift simulation.
set block [ord::get_db_block]
set chain_file [lindex $argv 0]
set aclk_chains 15

proc clock_root {net} {
    # Follow the clock net back through buffers and clock gates to a port.
    for {set depth 0} {$depth < 16} {incr depth} {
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
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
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
    if {![info exists flops($root)]} {
        error "scan: [$inst getName] has clock root '$root'"
    }
    set box [$inst getBBox]
    lappend flops($root) [list $inst [$box xCenter] [$box yCenter]]
}

# CHAIN ORDER
set chains {}
set by_x [lsort -integer -index 1 $flops(aclk)]
set count [llength $by_x]
for {set chain 0} {$chain < $aclk_chains} {incr chain} {
    set first [expr {$chain * $count / $aclk_chains}]
    set last [expr {($chain + 1) * $count / $aclk_chains - 1}]
    set stripe [lrange $by_x $first $last]
    lappend chains [lsort -integer -index 2 $stripe]
}
lappend chains [lsort -integer -index 2 $flops(pclk)]

# STITCH
set report [open $chain_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
        error "scan: chain $chain is empty"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set names {}
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $names]"]
            [$inst findITerm QN] connect $previous
        }
        lappend names [$inst getName]
    }

    # The RTL ties scan_out low, so its tie cell goes and the port takes the
    # last flip-flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match "TIE*" [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old_net
    }
    puts $report "chain $chain [llength $names] [lindex $names 0] [lindex $names end]"
}
close $report
puts "scan: [llength $flops(aclk)] aclk and [llength $flops(pclk)] pclk flip-flops in [llength $chains] chains"

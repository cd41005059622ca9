source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
read_fast_libraries
read_db $build/place.odb
define_flow_scenes {func shift}
set_parasitics
set_flow_dont_use
read_mode_sdc func

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, and M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a tree of their own, which clocks them
# well ahead of the registers. Their clock pins leave the net for the build
# and join a leaf of the tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held out of the tree"

# TREE
# The builder puts the clock gates' clock pins on a tree of their own and
# balances its levels against the registers' tree. Gate clusters of four
# within 20 um instead of 84 um take the registers' tree from 15 levels to
# 12, and register clusters of 20 within 30 um cut the spread of the
# free-running registers' arrival from 113 ps to 71 ps at SS.
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
    -balance_levels -repair_clock_nets

source flow/clock_nets.tcl

# Leaf nets of the tree below root: nets reached through buffers only, so
# none lies behind a clock gate, that drive anything other than a buffer.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set ends 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                # A dummy load of the tree drives no net.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                incr ends
            }
        }
        if {$ends} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The leaf whose wiring passes nearest, judged by its driver and sink pins.
proc nearest_leaf {leaves iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach net $leaves {
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$found && $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

source flow/cts_leaves.tcl
set buffer_master [[ord::get_db] findMaster $buffer]
source flow/cts_split.tcl

# MACROS ON THE CLOCK TREE
# Each macro gets a clock buffer of its own beside its clock pin, driven from
# the net that feeds the nearest leaf buffer, so it is clocked at the leaf
# level of the registers around it. Both clock pins of a FIFO share one.
# Hooking the pins straight onto a leaf gave that leaf 455 ps of slew where
# the leaf also fed a clock gate.
set leaves_of {}
set buffer_of_macro {}
set hookups {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    set macro [[$iterm getInst] getName]
    if {![dict exists $buffer_of_macro $macro]} {
        set root_name [$root getName]
        if {![dict exists $leaves_of $root_name]} {
            dict set leaves_of $root_name [clock_leaves $root]
        }
        lassign [nearest_leaf [dict get $leaves_of $root_name] $iterm] leaf distance
        if {$leaf eq ""} {
            error "no leaf of $root_name for $macro"
        }
        set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]
        set index [dict size $buffer_of_macro]
        lassign [$iterm getAvgXY] found x y
        set macro_net [add_clock_buffer clkbuf_macro_$index clknet_macro_$index $parent $x $y]
        dict set buffer_of_macro $macro $macro_net
        lappend hookups [format "%-48s %-28s from %-32s %8.1f um" $macro clkbuf_macro_$index \
            [$parent getName] [ord::dbu_to_microns $distance]]
    }
    $iterm connect [dict get $buffer_of_macro $macro]
}
report_to cts_macro_clocks.txt {
    puts [join $hookups "\n"]
}
detailed_placement
source flow/cts_balance.tcl
set balance_buffers 0
sta::set_cmd_scene func_slow
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    balance_branches 12 $::env(CTS_DELAY_STEP) delaybuf_branch
    detailed_placement
}

# SCAN CHAINS BY CLOCK LEAF
set scan_chain_file $build/reports/scan_chains.txt
set scan_reorder_file $build/reports/scan_chains_cts.txt
source flow/scan_reorder.tcl
estimate_parasitics -placement

# TEST CONTROL NETS
# scan_en and scan_mode are constant in both modes, and repair_design leaves
# constant nets unbuffered, so the functional case analysis is lifted for the
# electrical repair. The constraints read below set it again.
sta::set_cmd_scene func_slow
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again, and the shift mode joins for hold repair.
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift

report_to cts_tree.txt {
    foreach scene {func_slow func_fast} {
        puts "SCENE $scene"
        report_clock_skew -scene $scene -digits 1
        report_clock_latency -scenes $scene -digits 1
    }
    puts ""
    report_scene_slacks
}

# TIMING REPAIR
# Setup and hold are repaired over every scene, functional and shift, at the
# slow and the fast corner. The hold margin covers the step from estimated to
# extracted wires.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_hold

# DETAILED PLACEMENT
detailed_placement
report_to cts_check.txt {
    check_placement -verbose
}
global_connect

# REPORTS
estimate_parasitics -placement
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
        incr hold_buffers
    } elseif {[string match clkbuf* $name] || [string match delaybuf* $name]} {
        incr clock_buffers
    }
}
report_to cts_summary.txt {
    puts "instances: [llength [$block getInsts]]"
    puts "clock buffers: $clock_buffers"
    puts "hold buffers: $hold_buffers"
    report_design_area
    puts ""
    report_scene_slacks
    puts ""
    foreach scene {func_slow func_fast} {
        puts "SCENE $scene"
        report_clock_skew -scene $scene -digits 1
    }
    puts ""
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_stage_timing cts
report_supply_pins cts

write_stage cts

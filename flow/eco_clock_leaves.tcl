source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
read_fast_libraries
read_db $build/final.odb
define_flow_scenes {func shift}
set_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# EXTRACTION
# Fillers go first, since repair needs the room. The estimator is left off
# until the clock leaf buffers below have moved: edits made while it is on
# leave it with invalid nets that repair then refuses (EST-0104).
remove_fillers
foreach scene [get_scenes *] {
    if {[string match *_slow $scene]} {
        read_spef -corner $scene $::env(ECO_SPEF_SLOW)
    } else {
        read_spef -corner $scene $::env(ECO_SPEF_FAST)
    }
}
report_to eco_before.txt {
    report_scene_slacks
}

# LAYOUT BEFORE THE ECO
set block [ord::get_db_block]

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Shapes of cell pins above M1 that a gcell line crosses, by net.
proc placed_rect {inst box} {
    set bounds [$inst getBBox]
    set left [$bounds xMin]
    set bottom [$bounds yMin]
    set right [$bounds xMax]
    set top [$bounds yMax]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 { return [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]] }
        MX { return [list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}]] }
        MY { return [list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}]] }
        R180 { return [list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}]] }
    }
    return {}
}

proc crossed_pin_nets {block step} {
    set shapes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
                        continue
                    }
                    lassign [placed_rect $inst $box] x1 y1 x2 y2
                    set line_x [expr {($x1 / $step + 1) * $step}]
                    set line_y [expr {($y1 / $step + 1) * $step}]
                    if {$line_x < $x2 || $line_y < $y2} {
                        dict lappend shapes $net [list [$layer getName] $x1 $y1 $x2 $y2 $line_x $line_y]
                    }
                }
            }
        }
    }
    # Decoder opcodes 0 to 3 start a path on a layer, 4 and 5 are its points
    # and 12 ends the wire.
    set found {}
    set decoder [odb::dbWireDecoder]
    dict for {net rects} $shapes {
        $decoder begin [$net getWire]
        set layer ""
        while {[set op [$decoder next]] != 12} {
            if {$op <= 3} {
                set layer [[$decoder getLayer] getName]
            }
            if {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] x y
                foreach rect $rects {
                    lassign $rect name x1 y1 x2 y2 line_x line_y
                    if {$name eq $layer && (($x == $line_x && $line_x < $x2 && $y >= $y1 && $y <= $y2)
                        || ($y == $line_y && $line_y < $y2 && $x >= $x1 && $x <= $x2))} {
                        dict set found [$net getName] $net
                    }
                }
            }
        }
    }
    return [list [dict size $shapes] $found]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [pins_of $net]
    }
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
proc legalize_changed {} {
    global block cells_before
    set locked {}
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend moving $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $moving
}

# CLOCK LEAF BUFFERS
# The global router routes a clock net that clocks registers directly as a
# signal net: its clock layer range (M4 to M7) serves only the nets above
# the leaves. The leaf nets below the bank ports' clock gates were routed
# mostly on M2 and M3 (36 to 46 ohm/um), up to 140 um of wire for sinks
# spread over 44 um, with their buffers about 30 um from their sinks, and
# reached 219 ps of slew at TT against 60 ps (runs/clock_leaf_wires.rst).
# Cutting them into groups with new buffers loaded their parent nets and
# made the tree worse (runs/eco_stage.rst). Here each buffer that drives a
# leaf net with a sink over the limit at the slow corner moves to the
# centre of its sinks, so that the distance is carried by its input net,
# a clock net above the leaves, which the global router may take on the
# clock layers, and no cell is added to the tree.
source flow/clock_nets.tcl

# The centre of a list of pins, in database units.
proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The centre of a leaf net's sinks, without the tree builder's dummy loads,
# as the clock-tree stage's leaf_sinks counts it; empty when the net has
# dummy loads only.
proc sink_centre {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        return {}
    }
    return [centre_of $sinks]
}

# Manhattan distance in um between two points in database units.
proc apart_um {a b} {
    global block
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$block getDbUnitsPerMicron])}]
}

proc distance_um {inst point} {
    set box [$inst getBBox]
    return [apart_um [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $point]
}

# FAR GROUPS
# Some clock nets over the limit serve two groups of loads far apart, with
# the buffer at one of them: clknet_leaf_247_aclk_regs has 13 registers
# within 6 um of its buffer and 8 bank 1 and 5 port registers 22 to 32 um
# away, which reach 108 ps at TT; delaynet_4_aclk reaches two of bank 11's
# write-entry gates 23 um from its buffer at 121 ps (runs/route_leaf_loads.rst).
# Moving the buffer to the centre would only share the distance out. The
# loads further than ECO_CLONE_DISTANCE (um) from the buffer's output are
# gathered into groups, each member within ECO_GROUP_DISTANCE of another,
# and each group with a pin over the limit gets a copy of the buffer at its
# centre, fed from the buffer's own input. That input net drives only clock
# buffers and gates, so it is no leaf net, which the global router left
# mostly on M2 and M3 (runs/clock_leaf_wires.rst); the layers that the
# copies' input wires take have not been read on a routed result. One
# buffer input is added to the parent net for each group, against the
# hundreds that the earlier split added.
#
# The copy carries the distance to its group on the parent net, which also
# drives the rest of the branch. A group further than ECO_CLONE_REACH (um)
# from the buffer is left: on placement estimates at FF, a copy 138 um from
# net17147's buffer, at engine 1's data gate, clocked that gate 52 ps later
# and its buffer's other load 44 ps later, and hold at FF fell from -40.6
# to -49.4 ps (runs/eco_far_groups.rst).
proc point_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# A net is an inner clock net when it drives a clock buffer, inverter or
# gate other than a dummy load.
proc inner_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [tree_cell $inst] && ![dummy_load $inst]} {
            return 1
        }
    }
    return 0
}

# A net whose every load is a clock buffer, inverter or gate.
proc buffers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

proc far_groups {net driver over} {
    set origin [point_of $driver]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]
            && [apart_um [point_of $iterm] $origin] > $::env(ECO_CLONE_DISTANCE)} {
            lappend far $iterm
        }
    }
    set groups {}
    foreach iterm $far {
        set joined [list $iterm]
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {[apart_um [point_of $member] [point_of $iterm]] <= $::env(ECO_GROUP_DISTANCE)} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        lappend rest $joined
        set groups $rest
    }
    set kept {}
    foreach group $groups {
        foreach member $group {
            if {$member in $over} {
                lappend kept $group
                break
            }
        }
    }
    return $kept
}

# A copy of the net's buffer at the centre of the group, fed from the
# buffer's input; the group's pins move to the copy's output net.
proc clone_for {net driver group index} {
    global block
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set clone [odb::dbInst_create $block $master "[$buffer getName]_eco$index"]
    set output [odb::dbNet_create $block "[$net getName]_eco$index"]
    $output setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $output
    lassign [centre_of $group] x y
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
    }
    $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    return $clone
}

set clock_slew_limit $::env(ECO_CLOCK_SLEW)
global_route -start_incremental
sta::set_cmd_scene func_slow
set worst_of {}
set over_pins {}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $clock_slew_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $worst_of $name] || [dict get $worst_of $name] < $slew} {
        dict set worst_of $name $slew
    }
    dict lappend over_pins $name $iterm
}
set leaf_lines {}
set leaf_moves {}
set leaf_reroutes {}
set clones 0
dict for {name slew} $worst_of {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_lines [format "%-72s %6.1f ps  not moved: no clock buffer drives it" $name $slew]
        continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {[buffers_only $input]} {
        set index 0
        foreach group [far_groups $net $driver [dict get $over_pins $name]] {
            set reach [apart_um [centre_of $group] [point_of $driver]]
            if {$reach > $::env(ECO_CLONE_REACH)} {
                lappend leaf_lines [format "%-72s %6.1f ps  %d loads %.0f um from the buffer: no copy (over %s um)" \
                    $name $slew [llength $group] $reach $::env(ECO_CLONE_REACH)]
                continue
            }
            set clone [clone_for $net $driver $group $index]
            lappend leaf_lines [format "%-72s %6.1f ps  %d loads over %.0f um from the buffer to its copy %s" \
                $name $slew [llength $group] $::env(ECO_CLONE_DISTANCE) [$clone getName]]
            incr index
            incr clones
        }
    }
    # A net that drives clock buffers or gates is no leaf: moving its buffer
    # would move a whole branch. The tree builder's dummy loads (inverters
    # whose output drives nothing) sit on leaf nets and do not count.
    if {[inner_net $net]} {
        lappend leaf_lines [format "%-72s %6.1f ps  not moved: it drives clock buffers or gates" $name $slew]
        continue
    }
    set buffer [$driver getInst]
    set centre [sink_centre $net]
    if {![llength $centre]} {
        lappend leaf_lines [format "%-72s %6.1f ps  not moved: it has dummy loads only" $name $slew]
        continue
    }
    set before [distance_um $buffer $centre]
    if {$before < $::env(ECO_LEAF_DISTANCE)} {
        # Its buffer stands by its sinks, so the wire itself is long: it is
        # routed again (clknet_leaf_402_aclk_regs had 137.8 um of wire for
        # sinks within 35.1 um of its buffer, runs/clock_leaf_wires.rst).
        dict set leaf_reroutes $name $net
        lappend leaf_lines [format "%-72s %6.1f ps  not moved: buffer %.1f um from its sinks' centre; routed again" $name $slew $before]
        continue
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
        [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    dict set leaf_moves $name [list $buffer $centre $slew $before]
}
puts "eco: [dict size $leaf_moves] clock leaf buffers moved to their sinks, $clones copies for far groups"
legalize_changed
dict for {name move} $leaf_moves {
    lassign $move buffer centre slew before
    lappend leaf_lines [format "%-72s %6.1f ps  buffer moved from %.1f to %.1f um of its sinks' centre" \
        $name $slew $before [distance_um $buffer $centre]]
}
report_to eco_clock_leaves.txt {
    puts "clock nets over $clock_slew_limit ps at SS: [dict size $worst_of]"
    puts "leaf buffers moved: [dict size $leaf_moves]"
    puts "buffer copies for far groups: $clones"
    puts [join $leaf_lines "\n"]
}

# PARASITICS
# Every net is estimated on its placement, and the extracted values of the
# finished layout are read over the estimate, so that repair sees the
# routed wires of every net it does not change. The moved buffers' nets
# keep their old extracted values until they are routed again; repair
# changes no clock net.
estimate_parasitics -placement
foreach scene [get_scenes *] {
    if {[string match *_slow $scene]} {
        read_spef -corner $scene $::env(ECO_SPEF_SLOW)
    } else {
        read_spef -corner $scene $::env(ECO_SPEF_FAST)
    }
}
report_to eco_moved.txt {
    report_scene_slacks
}

# REPAIR
# Only the electrical limits are repaired here, on the extracted wires: the
# data pins over the slew limit were left by the legalization after the
# last repair on global routes (runs/vtswap.rst). Setup and hold are left to
# the Vt rounds on the routed result (flow/vtclose.sh), which judge them on
# the extracted wires and change no wire.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_to eco_repair.txt {
    report_scene_slacks
    report_check_types -max_slew -max_capacitance -violators
}

set moving [legalize_changed]
report_to eco_placement.txt {
    check_placement -verbose
}

# TOUCHED NETS
# A net is routed again when its pins changed or one of its cells was added,
# resized or moved. Its old wire goes, so the router starts from its guide.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name]
        || [dict get $nets_before $name] ne [pins_of $net])} {
        dict set touched $name $net
    }
}
set touched [dict merge $touched $leaf_reroutes]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# A wire of the finished layout that stops on a gcell line inside a pin shape
# above M1 makes the router's worker on the far side of the line take that
# pin, although all the pin's access points lie on the near side, and the
# router stops (DRT-1231, on bypass[510] SI in the first ECO run). Such nets
# are routed again as well.
set step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
lassign [crossed_pin_nets $block $step] crossed stale
dict for {name net} $stale {
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
}
puts "eco: [dict size $stale] wires stop on a gcell line inside a pin, of $crossed nets with such pins"
puts "eco: [dict size $touched] nets to route again"
# The ECO's nets leave some overflow in the incremental global route
# (GRT-0116 without the option), which is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

# A copy is kept ahead of the router, so that routing can be run again.
write_db $build/eco.unrouted.odb

# PIN ACCESS
# The router's pin access is run on its own, so that every pin of a cell that
# the ECO added, resized or moved is seen to have an access point before any
# wire is drawn. The router then reuses it.
set_thread_count $::env(ROUTE_THREADS)
pin_access
set blind {}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$iterm getPrefAccessPoints]] == 0} {
            lappend blind "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_to eco_pin_access.txt {
    puts "cells added, resized or moved: [llength $moving]"
    puts "their pins without an access point: [llength $blind]"
    foreach pin [lrange $blind 0 49] {
        puts "  $pin"
    }
}
if {[llength $blind]} {
    error "[llength $blind] pins of ECO cells have no access point: see reports/eco_pin_access.txt"
}

# DETAILED ROUTE
# The router's passes are capped, and the markers left at the cap are
# reported.
set route_args [list -no_pin_access -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $build/reports/eco_antennas.txt] && $rounds < 3} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr rounds
}
if {![design_is_routed]} {
    error "nets are left unrouted: see reports/eco_drc.rpt"
}

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
report_to eco_checks.txt {
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
}
set channel [open $build/reports/eco_checks.txt]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![string match "*All shapes on net $net are connected*" $text]} {
        error "grid of $net is not in one piece: see reports/eco_checks.txt"
    }
}
report_supply_pins eco

# REPORTS
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        incr changed
    }
}
set markers 0
set channel [open $build/reports/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
report_to eco_summary.txt {
    puts "cells added: $added"
    puts "cells resized or moved: $changed"
    puts "nets routed again: [dict size $touched]"
    puts "router markers: $markers"
    puts "antenna repair rounds after routing: $rounds"
}

# DATABASE
# Both are written before extraction, which drops the router's patches.
write_stage eco
write_def $build/eco.def.partial
file rename -force $build/eco.def.partial $build/eco.def

report_extracted_timing eco

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo $::env(MACRO_HALO)
set failures 0
set open 0

# Misses listed in signoff/pending for this configuration are reported as
# open and do not fail.
source scripts/pending.tcl
set pending [pending_items check_floorplan]

proc verdict {key passed text} {
    if {$passed} {
        puts "PASS $key: $text"
    } elseif {$key in $::pending} {
        puts "OPEN $key: $text (listed in signoff/pending)"
        incr ::open
    } else {
        puts "FAIL $key: $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# UTILIZATION
# Standard cells with buffers, clock tree and taps, over the core less the
# macros, held to UTILIZATION_TARGET percent within 4 points: 52 for the base
# (the default) and 56 for the delta revision. Before scan insertion each
# plain flip-flop is counted at the size of its scan twin, the only growth
# that follows from the netlist alone; the clock tree is not.
set macro_area 0.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set plain_flops 0
set swap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        incr plain_flops
        set swap_area [expr {$swap_area + $scan_area - [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set projected [expr {100.0 * ($cell_area + $swap_area) / $free_area}]
set target_utilization 52.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target_utilization $::env(UTILIZATION_TARGET)
}
if {[string is double -strict $target_utilization]} {
    verdict utilization [expr {abs($projected - $target_utilization) <= 4.0}] \
        [format "%.1f%% now, %.1f%% with %d flip-flops as scan flip-flops, against %g%% within 4 points (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
            $utilization $projected $plain_flops $target_utilization $cell_area $core_area $macro_area]
} else {
    puts "FAIL utilization: target '$target_utilization' is not a number"
    incr failures
}

# OUTLINE
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict outline [expr {abs($ratio - 1.6) <= 0.05}] \
    [format "%.2f x %.2f um, ratio %.3f with the long edge south" \
        [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]

# MACROS
# Inside the core, unrotated, and flush with each core edge or at least 14 um
# from it, so that no row beside a macro is too short for taps.
set bad {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$left < $core_left - 1e-3 || $bottom < $core_bottom - 1e-3 ||
        $right > $core_right + 1e-3 || $top > $core_top + 1e-3} {
        lappend bad "[$inst getName] outside the core"
        continue
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "[$inst getName] rotated [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend bad "[$inst getName] not fixed"
    }
    foreach gap [list [expr {$left - $core_left}] [expr {$core_right - $right}] \
            [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]] {
        if {$gap >= 0.27 && $gap < 14.0} {
            lappend bad [format "%s %.2f um from a core edge" [$inst getName] $gap]
        }
    }
}
verdict macro_edges [expr {[llength $bad] == 0}] \
    "[llength $macros] macros[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

# Pin edges: every macro has its pins on the left edge, so R0 and MX face
# west and MY and R180 face east. The pin edge must look across open rows of
# at least 14 um, never onto a core edge or another macro.
proc clearance {inst side} {
    lassign [box_um [$inst getBBox]] left bottom right top
    set edge [expr {$side eq "west" ? $left : $right}]
    set room [expr {$side eq "west" ? $edge - $::core_left : $::core_right - $edge}]
    foreach other $::macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$other_top <= $bottom + 1e-3 || $other_bottom >= $top - 1e-3} {
            continue
        }
        if {$side eq "west" && $other_right <= $edge + 1e-3} {
            set room [expr {min($room, $edge - $other_right)}]
        }
        if {$side eq "east" && $other_left >= $edge - 1e-3} {
            set room [expr {min($room, $other_left - $edge)}]
        }
    }
    return $room
}

set bad {}
foreach inst $macros {
    set side [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    set room [clearance $inst $side]
    if {$room < 14.0} {
        lappend bad [format "%s pins face %.2f um to the %s" [$inst getName] $room $side]
    }
}
verdict macro_pins [expr {[llength $bad] == 0}] \
    "pin edges face open rows[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

# KEEP-OUTS
# No row may reach into a macro's halo, no row beside a macro may be shorter
# than 14 um, and every channel between two macros has a soft blockage at a
# mouth.
set bad {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] left bottom right top
    if {$right - $left < 14.0} {
        lappend bad [format "row %s only %.2f um long" [$row getName] [expr {$right - $left}]]
    }
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo - 1e-3 && $right > $macro_left - $halo + 1e-3 &&
            $bottom < $macro_top + $halo - 1e-3 && $top > $macro_bottom - $halo + 1e-3} {
            lappend bad "row [$row getName] inside the halo of [$inst getName]"
            break
        }
    }
}
verdict halos [expr {[llength $bad] == 0}] \
    "[llength [$block getRows]] rows[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    }
}
# Facing pairs of macros form channels; pairs stacked on one another join
# into one channel, also across a gap between the stacked macros that their
# halos close to rows. A soft blockage must cover one of its ends from inside.
set pairs {}
foreach west $macros {
    lassign [box_um [$west getBBox]] west_left west_bottom west_right west_top
    foreach east $macros {
        lassign [box_um [$east getBBox]] east_left east_bottom east_right east_top
        set width [expr {$east_left - $west_right}]
        set bottom [expr {max($west_bottom, $east_bottom)}]
        set top [expr {min($west_top, $east_top)}]
        if {$width >= 1.0 && $width <= 30.0 && $top - $bottom >= 10.0} {
            lappend pairs [list $west_right $east_left $bottom $top]
        }
    }
}
set merged {}
foreach pair [lsort -real -index 2 [lsort -real -index 0 $pairs]] {
    lassign $pair left right bottom top
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
        lassign [lindex $merged $i] other_left other_right other_bottom other_top
        if {abs($other_left - $left) < 1e-3 && abs($other_right - $right) < 1e-3 &&
            $bottom <= $other_top + 2 * $halo && $top >= $other_bottom - 2 * $halo} {
            lset merged $i [list $left $right [expr {min($bottom, $other_bottom)}] [expr {max($top, $other_top)}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend merged $pair
    }
}
set channels [llength $merged]
set bad {}
foreach channel $merged {
    lassign $channel channel_left channel_right channel_bottom channel_top
    set covered 0
    foreach box $soft {
        lassign $box left low right high
        if {$left < $channel_right && $right > $channel_left &&
            ((abs($high - $channel_top) < 1e-3 && $low > $channel_bottom) ||
             (abs($low - $channel_bottom) < 1e-3 && $high < $channel_top))} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bad [format "channel %.1f um wide at x %.1f, y %.1f to %.1f" \
            [expr {$channel_right - $channel_left}] $channel_left $channel_bottom $channel_top]
    }
}
verdict channel_mouths [expr {$channels > 0 && [llength $bad] == 0}] \
    "$channels channels, [llength $soft] soft blockages[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

# PIN SIDES
set middle [expr {($die_left + $die_right) / 2}]
set bad {}
set top_signal_layer $::env(MAX_ROUTING_LAYER)
set signal_levels [string map {M ""} $top_signal_layer]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend bad "$name not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_um $box] left bottom right top
    set layer [[$box getTechLayer] getName]
    set side [expr {$left <= $die_left + 1e-3 ? "west" : ($bottom <= $die_bottom + 1e-3 ? "south" : "other")}]
    if {[string match rd_axi_* $name]} {
        set wanted [expr {$side eq "south" && $right <= $middle}]
    } elseif {[string match wr_axi_* $name]} {
        set wanted [expr {$side eq "south" && $left >= $middle}]
    } else {
        set wanted [expr {$side eq "west"}]
    }
    if {!$wanted} {
        lappend bad [format "%s on the %s edge at %.1f, %.1f" $name $side $left $bottom]
    }
    if {[string map {M ""} $layer] > $signal_levels} {
        lappend bad "$name on $layer"
    }
}
verdict pin_sides [expr {[llength $bad] == 0}] \
    "[llength [$block getBTerms]] ports[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

# PIN ORDER
# The bits of each bus follow their index along the edge: west to east on the
# south edge, south to north on the west edge.
set buses {}
foreach term [$block getBTerms] {
    if {![regexp {^(.+)\[(\d+)\]$} [$term getName] -> bus index]} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] left bottom
    set along [expr {$left <= $die_left + 1e-3 ? $bottom : $left}]
    dict lappend buses $bus [list $index $along]
}
set bad {}
dict for {bus bits} $buses {
    set previous -inf
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit index along
        if {$along <= $previous} {
            lappend bad "$bus\[$index\]"
            break
        }
        set previous $along
    }
}
verdict pin_order [expr {[dict size $buses] > 0 && [llength $bad] == 0}] \
    "[dict size $buses] buses[expr {[llength $bad] ? ", out of order from [join [lrange $bad 0 5] {, }]" : " in index order"}]"

# CELLS AND THRESHOLD VOLTAGES
# Placed logic cells, without buffers, ties, fill, decap, taps and end caps,
# are held to the specification's planned 165,000 within 15 percent. SLVT
# cells count against all placed cells and may be at most a quarter of them.
set planned_cells 165000
set placed_cells 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] ne "CORE"} {
        continue
    }
    incr placed_cells
    if {![regexp {^(BUF|HB|TIE)} $name]} {
        incr logic_cells
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
verdict placed_cells [expr {$logic_cells > 0 && abs($logic_cells - $planned_cells) <= 0.15 * $planned_cells}] \
    "$logic_cells logic cells of $placed_cells placed, against $planned_cells"
set slvt_share [expr {$placed_cells ? 100.0 * $slvt_cells / $placed_cells : 100.0}]
verdict slvt_share [expr {$placed_cells > 0 && $slvt_share <= 25.0}] \
    [format "%d SLVT cells, %.1f%% of %d" $slvt_cells $slvt_share $placed_cells]

# ROUTING LAYERS
# Signals end at M7 in the flow's settings and in any wiring already made;
# the supply pins are on M9.
set bad {}
if {$top_signal_layer ne "M7"} {
    lappend bad "flow settings route signals up to $top_signal_layer"
}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        lappend bad "supply pin [$term getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    # dbWire has no shape list here, so its layers come from the decoder.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set tech_layer [$decoder getLayer]
        if {$tech_layer eq "NULL"} {
            continue
        }
        set layer [$tech_layer getName]
        if {[regexp {^M(\d+)$} $layer -> level] && $level > $signal_levels} {
            lappend bad "[$net getName] wired on $layer"
            break
        }
    }
}
verdict routing_layers [expr {[llength $bad] == 0}] \
    "signals on M1 to $top_signal_layer, $wired nets wired[expr {[llength $bad] ? ": [join [lrange $bad 0 5] {; }]" : ""}]"

# SCAN
# Sixteen scan port pairs, and once the chains are stitched, one scan
# flip-flop chain on each: fifteen on aclk and one on pclk.
set scan_in [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
set scan_out [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]]
verdict scan_ports [expr {$scan_in == 16 && $scan_out == 16}] "$scan_in scan inputs, $scan_out scan outputs"
set scan_flops 0
set chained 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        set input [$inst findITerm SI]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            incr chained
        }
    }
}
verdict scan_chains [expr {$scan_flops > 0 && $chained == $scan_flops}] \
    "$scan_flops scan flip-flops, $chained on a chain"

puts "check_floorplan: $failures failed, $open open, on $database"
exit [expr {$failures ? 1 : 0}]

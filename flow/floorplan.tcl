source flow/common.tcl
read_physical_views
read_verilog $build/synth.v
link_design lacewing
read_sdc constraints/lacewing_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# MACRO GRID
# Macro origins sit on the M4 track pitch, so that every pin on the left edge
# meets a track, and on the site pitch across.
proc on_track {y {direction down}} {
    set steps [expr {$y / 0.048}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$steps * 0.048}]]
}

proc on_site {x} {
    return [format %.3f [expr {$::core_left + round(($x - $::core_left) / 0.054) * 0.054}]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc index_in {inst pattern} {
    if {![regexp $pattern [$inst getName] -> index]} {
        error "no index in [$inst getName] for $pattern"
    }
    return $index
}

set halo $::env(MACRO_HALO)
set row_gap [expr {14.0 + 2 * $halo}]

# WINDOW
# Bank b sits in column b mod 4 and row b div 4, counted from the north edge.
# Columns 0 and 1, and 2 and 3, face each other across a channel that holds
# their bank ports; columns 1 and 2 stand back to back. Rows stand BANK_GAP
# apart: the lowest read-data pin sits on the bank's bottom edge, and with
# rows abutting its M4 shape met the obstruction of the bank below, one
# metal-spacing marker per abutment that the router could not clear.
set bank_width 16.72
set bank_height 42.0
set bank_pitch [on_track [expr {$bank_height + $::env(BANK_GAP)}] up]
set channel $::env(BANK_CHANNEL)
set window_width [expr {4 * $bank_width + 2 * $channel}]
set window_left [on_site [expr {$core_left + ($core_width - $window_width) / 2}]]
set column_x [list $window_left \
    [expr {$window_left + $bank_width + $channel}] \
    [expr {$window_left + 2 * $bank_width + $channel}] \
    [expr {$window_left + 3 * $bank_width + 2 * $channel}]]
set column_orientation {MY R0 MY R0}
set window_top [on_track [expr {$core_top - $bank_height}]]

set banks [macros_of fakeram_256x64]
if {[llength $banks] != 12} {
    error "expected 12 window banks, found [llength $banks]"
}
foreach inst $banks {
    set bank [index_in $inst {bank\\?\[(\d+)\\?\]}]
    set column [expr {$bank % 4}]
    set row [expr {$bank / 4}]
    put_macro $inst [lindex $column_x $column] [expr {$window_top - $row * $bank_pitch}] \
        [lindex $column_orientation $column]
}
set window_bottom [expr {$window_top - 2 * $bank_pitch}]
if {$window_bottom - $core_bottom < $row_gap} {
    error "drain band of [expr {$window_bottom - $core_bottom}] um under the window"
}

# ENGINE FIFOS
# Engines fill the west side from the north edge and then the east side. Each
# engine's literal FIFO stands on the outer core edge and its command FIFO one
# channel further in, both with their pins toward the window.
set fifo_width 8.36
set fifo_channel $::env(FIFO_CHANNEL)
set literal_fifos [macros_of fakeregfile_128x64]
set command_fifos [macros_of fakeregfile_64x64]
set engines [llength $literal_fifos]
if {$engines < 4 || $engines > 6 || [llength $command_fifos] != $engines} {
    error "found $engines literal and [llength $command_fifos] command FIFOs"
}
set west_engines [expr {($engines + 1) / 2}]

proc slot_y {slot slots height} {
    global core_bottom core_top core_height
    if {$slots == 1} {
        return [on_track [expr {$core_bottom + ($core_height - $height) / 2}]]
    }
    if {$slot == 0} {
        return [on_track [expr {$core_top - $height}]]
    }
    set step [expr {($core_height - $height) / ($slots - 1)}]
    return [on_track [expr {$core_top - $height - $slot * $step}] up]
}

set west_inner [on_site [expr {$core_left + $fifo_width + $fifo_channel}]]
set east_inner [expr {[on_site [expr {$core_right - 2 * $fifo_width - $fifo_channel}]]}]
foreach inst [concat $literal_fifos $command_fifos] {
    set engine [index_in $inst {engine\\?\[(\d+)\\?\]}]
    set literal [string equal [[$inst getMaster] getName] fakeregfile_128x64]
    set height [expr {$literal ? 33.6 : 28.0}]
    if {$engine < $west_engines} {
        set slot $engine
        set slots $west_engines
        set x [expr {$literal ? $core_left : $west_inner}]
        set orientation MY
    } else {
        set slot [expr {$engine - $west_engines}]
        set slots [expr {$engines - $west_engines}]
        set x [expr {$literal ? $core_right - $fifo_width : $east_inner}]
        set orientation R0
    }
    put_macro $inst $x [slot_y $slot $slots $height] $orientation
}
set literal_gap [expr {($core_height - $west_engines * 33.6) / max(1, $west_engines - 1)}]
if {$west_engines > 1 && $literal_gap < $row_gap} {
    error "FIFO gap of $literal_gap um on the west edge"
}

# CHANNEL MOUTHS
# Soft blockages over the open ends of the macro channels keep global
# placement from packing them, since the routes into each channel converge
# there.
proc soft_blockage {left bottom right top} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
        [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]]
    $blockage setSoft
}

set depth $::env(MOUTH_DEPTH)
foreach pair {0 2} {
    set left [expr {[lindex $column_x $pair] + $bank_width + $halo}]
    set right [expr {[lindex $column_x [expr {$pair + 1}]] - $halo}]
    soft_blockage $left $window_bottom $right [expr {$window_bottom + $depth}]
}
foreach side {west east} {
    if {$side eq "west"} {
        set left [expr {$core_left + $fifo_width + $halo}]
        set right [expr {$west_inner - $halo}]
        set slots $west_engines
    } else {
        set left [expr {$east_inner + $fifo_width + $halo}]
        set right [expr {$core_right - $fifo_width - $halo}]
        set slots [expr {$engines - $west_engines}]
    }
    for {set slot 0} {$slot < $slots} {incr slot} {
        set bottom [expr {max([slot_y $slot $slots 33.6], [slot_y $slot $slots 28.0])}]
        set top [expr {min([slot_y $slot $slots 33.6] + 33.6, [slot_y $slot $slots 28.0] + 28.0)}]
        if {$top < $core_top - 0.5} {
            soft_blockage $left [expr {$top - $depth}] $right $top
        }
        if {$bottom > $core_bottom + 0.5} {
            soft_blockage $left $bottom $right [expr {$bottom + $depth}]
        }
    }
}

# PINS
# Pins are spread in a fixed order, so that the final revision keeps every
# pin where the base put it.
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach term [$::block getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# Spreads pins over the free stretches of one edge, one stretch after another,
# at a whole number of track pitches.
proc spread_pins {pins edge layer pitch offset stretches} {
    set length 0.0
    foreach stretch $stretches {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set tracks [expr {int(floor($length / [llength $pins] / $pitch))}]
    if {$tracks < 2} {
        error "[llength $pins] pins do not fit [format %.1f $length] um of the $edge edge"
    }
    set step [expr {$tracks * $pitch}]
    set remaining $pins
    foreach stretch $stretches {
        lassign $stretch from to
        set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]
        while {[llength $remaining] && $position <= $to} {
            set remaining [lassign $remaining pin]
            if {$edge eq "west"} {
                place_pin -pin_name $pin -layer $layer -location [list 0 $position] \
                    -pin_size {0.5 0.024} -force_to_die_boundary
            } else {
                place_pin -pin_name $pin -layer $layer -location [list $position 0] \
                    -pin_size {0.024 0.5} -force_to_die_boundary
            }
            set position [expr {$position + $step}]
        }
    }
    if {[llength $remaining]} {
        error "[llength $remaining] pins left over on the $edge edge"
    }
}

set west_stretches {}
for {set slot 0} {$slot < $west_engines - 1} {incr slot} {
    set upper [slot_y $slot $west_engines 33.6]
    set lower [expr {[slot_y [expr {$slot + 1}] $west_engines 33.6] + 33.6}]
    lappend west_stretches [list [expr {$lower + $halo}] [expr {$upper - $halo}]]
}
if {$west_engines == 1} {
    lappend west_stretches [list [expr {$core_bottom + $halo}] [expr {[slot_y 0 1 33.6] - $halo}]]
}
set west_stretches [lsort -real -decreasing -index 0 $west_stretches]
set west_pins [ports_like {apb_* irq aclk pclk aresetn presetn scan_en scan_mode scan_in* scan_out*}]
spread_pins $west_pins west M4 0.048 0.012 $west_stretches

set middle [expr {$core_left + $core_width / 2}]
set south_west [expr {$west_inner + $fifo_width + $halo}]
set south_east [expr {$east_inner - $halo}]
spread_pins [ports_like {rd_axi_*}] south M5 0.048 0.012 [list [list $south_west [expr {$middle - 1.0}]]]
spread_pins [ports_like {wr_axi_*}] south M5 0.048 0.012 [list [list [expr {$middle + 1.0}] $south_east]]

foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pin [$term getName] has no place"
    }
}

# SCAN FLIP-FLOPS
source flow/scan_swap.tcl

# TAPS
source $kit/openRoad/tapcell.tcl

set macro_lines {}
foreach inst [concat $banks $literal_fifos $command_fifos] {
    lassign [$inst getLocation] x y
    lappend macro_lines [format "%-50s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
report_to floorplan_macros.txt {
    puts [join [lsort $macro_lines] "\n"]
}

write_stage floorplan

# ECO: ONE CORNER
# Times one corner in both modes as sign-off does (see vtclose_time.tcl) and
# lists what the ECO must mend there. The typical session (ECO_ROLE clock)
# lists the register clock pins over ECO_CLOCK_SLEW less ECO_CLOCK_MARGIN
# percent, each with a leaf net of the same clock whose driver stands
# nearer. The fast session (ECO_ROLE fast) lists each hold path under
# ECO_HOLD_TARGET with the data input pins along it, the data pins over the
# slew limit less ECO_SLEW_MARGIN percent, and the clock moves that keep
# their hold guard. The slow session (ECO_ROLE slow) adds its own slew pins,
# chooses the fixes and writes them for eco_apply.tcl. No cell is changed
# in a timing session.
set kit $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)
set role $::env(ECO_ROLE)
set_thread_count $::env(THREADS)
source flow/vt.tcl
source flow/vtclose_cells.tcl
source flow/scenes.tcl
suppress_message STA 1212
read_corner_libraries $corner
read_rvt_libraries $corner
read_db $::env(ECO_DB)

foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [libraries_at $corner]
}
foreach scene [get_scenes *] {
    read_spef -corner $scene $::env(ECO_SPEF)
}
set ::clock_tree_built 1
foreach mode {func shift} {
    read_scene_sdc ${mode}_$corner constraints/lacewing_$mode.sdc
}
report_scene_slacks

set block [ord::get_db_block]

# A pin as the database names it: instance and terminal.
proc db_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SLEW
# The data pins over the limit less the margin, from the checker's violator
# list with the limit lowered for this session. Clock pins are left to the
# clock-tree checks. Every line of the list must parse.
proc slew_pins {} {
    set limit [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    foreach scene [get_scenes *] {
        sta::set_cmd_scene $scene
        set_max_transition $limit [current_design]
    }
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin +Limit|-+|Scene|Mode)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit_value slew slack]} {
            error "eco: unparsed slew line: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
            continue
        }
        dict set pins $name $slew
    }
    return $pins
}

# The mean of the pins' box centres, in database units.
proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The cell pin that drives a net, or "" for none (the last output found).
proc net_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    return $driver
}

# CLOCK MOVES
# A register clock pin far out on a leaf net reads the slew of the leaf's
# long low-layer wire: the global router gives leaf nets the signal layers
# from M2 (runs/clock_leaf_wires.rst). On the routed delta at TT, bank 10's
# port slot 1 data[63] stands 57.6 um from its leaf buffer at 83.0 ps, while
# another leaf buffer of the same gated clock stands 4.9 um from it. Such a
# pin moves to the nearest leaf of its clock, which is the same clock: both
# nets reach the same net through buffers alone. The leaves of one clock
# are not balanced to each other (on the delta, one leaf's registers are
# clocked 64 ps before another's at TT), so a move that shifts the pin's
# clock by more than ECO_CLOCK_SHIFT (ps) at TT is left; on the base, the
# moves of its pins over the bar would shift them by -31 to -47 ps.

# The net above a clock net's chain of buffers.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    error "eco: clock buffer chain deeper than 64 from [$net getName]"
}

# A register's clock pin and its data and output pins.
proc register_pins {inst_name} {
    set clock ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin is_clock]} {
            set clock $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    return [list $clock $inputs $outputs]
}

# The mean clock arrival at the register loads of a net (early or late).
proc leaf_arrival {net_name side} {
    global block
    set sum 0.0
    set count 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_clock] || ![get_property $pin is_register_clock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# A pin with no timed path reads INF (or nothing).
proc unconstrained {slack} {
    return [expr {$slack eq "" || [string toupper $slack] in {INF -INF}}]
}

# The worst slack (min: hold, max: setup) through the pins that have a
# timed path, or 1e9 where none has.
proc worst_slack {pins side} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![unconstrained $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A move, judged at this corner: the pin's clock arrives as the new leaf's
# registers' do, DELTA earlier or later. Hold at the fast corner needs the
# paths that the register launches to keep ECO_CLOCK_GUARD after an earlier
# clock, and those it captures after a later one; setup at the slow corner
# the reverse.
proc judge_move {inst_name to_net side} {
    lassign [register_pins $inst_name] clock inputs outputs
    set now [get_property $clock arrival_${side}_rise]
    set then [leaf_arrival $to_net $side]
    if {$then eq ""} {
        error "eco: leaf net $to_net has no register clock pin"
    }
    set delta [expr {$then - $now}]
    set launch [worst_slack $outputs $side]
    set capture [worst_slack $inputs $side]
    if {$side eq "min"} {
        # Hold: an earlier clock takes from the launched paths, a later one
        # from the captured.
        set left [expr {$delta < 0 ? $launch + $delta : $capture - $delta}]
    } else {
        set left [expr {$delta < 0 ? $capture + $delta : $launch - $delta}]
    }
    return [list $delta $left]
}

set out [open $::env(ECO_TSV).partial w]
if {$role eq "clock"} {
    set bar [expr {$::env(ECO_CLOCK_SLEW) * (100.0 - $::env(ECO_CLOCK_MARGIN)) / 100.0}]
    set dbu [$block getDbUnitsPerMicron]
    # Leaf nets by their clock source, with their drivers.
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match *ICG* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set source [clock_source $net]
        if {$source eq ""} {
            continue
        }
        dict lappend leaves [$source getName] [list $net $driver]
    }
    set count 0
    set moves 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match *ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bar} {
            continue
        }
        incr count
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set source [clock_source $net]
        set best ""
        set best_distance 1e9
        set here 1e9
        if {$source ne "" && [dict exists $leaves [$source getName]]} {
            foreach leaf [dict get $leaves [$source getName]] {
                lassign $leaf leaf_net driver
                set driver_box [$driver getBBox]
                set distance [expr {(abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])) / double($dbu)}]
                if {$leaf_net eq $net} {
                    set here $distance
                } elseif {$distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf_net
                }
            }
        }
        if {$best eq "" || $best_distance > $::env(ECO_CLOCK_REACH) || $best_distance >= $here / 2} {
            puts "eco: clock pin [$inst getName]/CLK ([format %.1f $slew] ps, [format %.1f $here] um from its leaf buffer) has no leaf of its clock within [expr {min($::env(ECO_CLOCK_REACH), $here / 2)}] um"
            continue
        }
        lassign [judge_move [$inst getName] [$best getName] max] delta left
        if {abs($delta) > $::env(ECO_CLOCK_SHIFT)} {
            puts "eco: clock pin [$inst getName]/CLK ([format %.1f $slew] ps) would move [format %+.1f $delta] ps to [$best getName], more than $::env(ECO_CLOCK_SHIFT) ps"
            continue
        }
        puts $out [join [list move [$inst getName] [$net getName] [$best getName] [format %.1f $slew] \
            [format %.1f $here] [format %.1f $best_distance] [format %.1f $delta]] \t]
        puts "eco: clock pin [$inst getName]/CLK ([format %.1f $slew] ps, [format %.1f $here] um out) may move to [$best getName],\
            [format %.1f $best_distance] um from its buffer, [format %+.1f $delta] ps at $corner"
        incr moves
    }
    puts "eco: $count register clock pins over [format %.1f $bar] ps at $corner, $moves with a nearer leaf"
} elseif {$role eq "fast"} {
    # HOLD: each endpoint's worst path under the target, with every data
    # input pin along it from the endpoint back; ports and the clock network
    # are left out.
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_TARGET) \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
                || [get_property $pin is_clock]} {
                continue
            }
            puts $out [join [list hold $end $slack [get_full_name $pin] [db_pin $pin]] \t]
        }
        incr count
    }
    puts "eco: $count endpoints under the hold target at $corner"
    set slews [slew_pins]
    dict for {name slew} $slews {
        puts $out [join [list slew $name $slew] \t]
    }
    puts "eco: [dict size $slews] data pins over the slew bar at $corner"
    foreach line [split [read_file $::env(ECO_CLOCK_TSV)] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "move"} {
            continue
        }
        lassign $fields kind inst_name from_net to_net
        lassign [judge_move $inst_name $to_net min] delta left
        set verdict [expr {$left >= $::env(ECO_CLOCK_GUARD) ? "move" : "keep"}]
        puts $out [join [list $verdict $inst_name $from_net $to_net [format %.1f $delta] [format %.1f $left]] \t]
        puts "eco: clock move of $inst_name at $corner: [format %+.1f $delta] ps, hold left [format %.1f $left] ps: $verdict"
    }
} else {
    set holds {}
    set slews {}
    set moves {}
    foreach line [split [read_file $::env(ECO_FAST_TSV)] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            hold { dict lappend holds [lindex $fields 1] [lrange $fields 2 end] }
            slew { dict set slews [lindex $fields 1] [lindex $fields 2] }
            move { dict set moves [lindex $fields 1] [lrange $fields 2 3] }
            keep {}
            "" {}
            default { error "eco: unknown line in $::env(ECO_FAST_TSV): $line" }
        }
    }

    # HOLD FIXES
    # One delay cell an endpoint, on the pin of its path with the most setup
    # slack here: HB1xp67 for a need up to ECO_HOLD_SMALL, HB2xp67 above.
    # The pin must keep ECO_HOLD_SETUP_GUARD beyond the cell's delay here.
    set fixes 0
    set hold_pins {}
    dict for {end points} $holds {
        set best ""
        set best_slack -1e9
        foreach point $points {
            lassign $point slack name inst term
            set pin_slack [get_property [get_pins $name] slack_max]
            if {$pin_slack ne "" && $pin_slack > $best_slack} {
                set best_slack $pin_slack
                set best [list $inst $term $name]
            }
        }
        set slack [lindex $points 0 0]
        set need [expr {$::env(ECO_HOLD_TARGET) - $slack}]
        set cell [expr {$need <= $::env(ECO_HOLD_SMALL) ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
        set delay [expr {$cell eq "HB1xp67_ASAP7_75t_R" ? 40.0 : 70.0}]
        if {$best eq "" || $best_slack < $delay + $::env(ECO_HOLD_SETUP_GUARD)} {
            puts "eco: hold at $end ([format %.1f $slack] ps) has no pin with setup slack for $cell (best [format %.1f $best_slack] ps)"
            continue
        }
        lassign $best inst term name
        dict set hold_pins "$inst/$term" 1
        puts $out [join [list hold $inst $term $cell [format %.1f $need] [format %.1f $best_slack]] \t]
        puts "eco: hold at $end ([format %.1f $slack] ps): $cell at $name, setup slack [format %.1f $best_slack] ps"
        incr fixes
    }

    # SLEW FIXES
    # The pins of both corners are grouped by net. A driver that is no buffer
    # or inverter, or one of drive under 4, gets a buffer that takes
    # every load, halfway between the driver and its loads' centre. A strong
    # buffer's loads over the bar get a buffer of their own, which takes
    # them: at their centre where they are many (ECO_SLEW_GROUP or more),
    # since their load then makes the slew; halfway between the driver and
    # their centre where they are few, since the wire to them then makes it.
    # A buffer at a lone far pin leaves that wire on the driver: on the base,
    # a BUFx4f beside a BUFx2 155 um from its BUFx5 read 408 ps at its input
    # at SS, over the 320 ps limit (runs/eco_held_nets.rst).
    dict for {name slew} [slew_pins] {
        dict set slews $name $slew
    }
    set by_net {}
    dict for {name slew} $slews {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        dict lappend by_net [$net getName] $iterm
    }
    dict for {net_name iterms} $by_net {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq ""} {
            puts "eco: net $net_name over the slew bar has no driving cell"
            continue
        }
        set master [[$driver getInst] getMaster]
        set strong [regexp {^(BUF|INV)x([0-9]+)} [$master getName] -> kind drive]
        if {$strong && $drive < 4} {
            set strong 0
        }
        set repeater [expr {!$strong || [llength $iterms] < $::env(ECO_SLEW_GROUP)}]
        if {$strong} {
            set loads $iterms
            lassign [pin_centre $loads] x y
            if {$repeater} {
                set box [$driver getBBox]
                set x [expr {round(([$box xCenter] + $x) / 2)}]
                set y [expr {round(([$box yCenter] + $y) / 2)}]
            }
        } else {
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    lappend loads $iterm
                }
            }
            set box [$driver getBBox]
            lassign [pin_centre $loads] load_x load_y
            set x [expr {round(([$box xCenter] + $load_x) / 2)}]
            set y [expr {round(([$box yCenter] + $load_y) / 2)}]
        }
        set cell [expr {[llength $loads] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
        # A pin that takes a hold cell stays on the net.
        set names {}
        foreach iterm $loads {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $hold_pins $pin]} {
                lappend names $pin
            }
        }
        if {$names eq ""} {
            continue
        }
        puts $out [join [list split $net_name $cell $x $y [join $names ,]] \t]
        puts "eco: slew on $net_name ([llength $iterms] pins over the bar, driver [$master getName]): $cell\
            [expr {$repeater ? "halfway to the loads" : "at the loads' centre"}] takes [llength $names] loads"
        incr fixes
    }

    # CLOCK MOVES that keep their hold guard at the fast corner and their
    # setup guard here.
    set moved 0
    dict for {inst_name nets} $moves {
        lassign $nets from_net to_net
        lassign [judge_move $inst_name $to_net max] delta left
        if {$left < $::env(ECO_CLOCK_GUARD)} {
            puts "eco: clock move of $inst_name at $corner: [format %+.1f $delta] ps, setup left [format %.1f $left] ps: keep"
            continue
        }
        puts $out [join [list clock $inst_name CLK $from_net $to_net] \t]
        puts "eco: clock move of $inst_name at $corner: [format %+.1f $delta] ps, setup left [format %.1f $left] ps: move to $to_net"
        incr moved
        incr fixes
    }
    puts "eco: [dict size $holds] hold endpoints, [dict size $by_net] nets over the slew bar, $moved clock moves, $fixes fixes"
}
close $out
file rename -force $::env(ECO_TSV).partial $::env(ECO_TSV)

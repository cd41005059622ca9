# ECO: ONE CORNER
# Times one corner in both modes as sign-off does (see vtclose_time.tcl) and
# lists what the ECO must mend there. The fast session (ECO_ROLE fast) lists
# each hold path under ECO_HOLD_TARGET with the data input pins along it,
# and the data pins over the slew limit less ECO_SLEW_MARGIN percent. The
# slow session (ECO_ROLE slow) adds its own slew pins, chooses the fixes and
# writes them for eco.tcl. No cell is changed in a timing session.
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

set out [open $::env(ECO_TSV).partial w]
if {$role eq "fast"} {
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
} else {
    set holds {}
    set slews {}
    set channel [open $::env(ECO_FAST_TSV)]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            hold { dict lappend holds [lindex $fields 1] [lrange $fields 2 end] }
            slew { dict set slews [lindex $fields 1] [lindex $fields 2] }
            "" {}
            default { error "eco: unknown line in $::env(ECO_FAST_TSV): $line" }
        }
    }
    close $channel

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
    # buffer gets one at the centre of its loads over the bar, which takes
    # them.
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
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "eco: net $net_name over the slew bar has no driving cell"
            continue
        }
        set master [[$driver getInst] getMaster]
        set strong [regexp {^(BUF|INV)x([0-9]+)} [$master getName] -> kind drive]
        if {$strong && $drive < 4} {
            set strong 0
        }
        if {$strong} {
            set loads $iterms
            lassign [pin_centre $loads] x y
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
            [expr {$strong ? "at the loads' centre" : "halfway to the loads"}] takes [llength $names] loads"
        incr fixes
    }
    puts "eco: [dict size $holds] hold endpoints, [dict size $by_net] nets over the slew bar, $fixes fixes"
}
close $out
file rename -force $::env(ECO_TSV).partial $::env(ECO_TSV)

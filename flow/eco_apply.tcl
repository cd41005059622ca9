# ECO: EDITS AND ROUTING
# One step of the ECO a session, with no timing loaded (flow/eco.sh runs
# them). ECO_STEP edit makes the fixes that the slow-corner session chose
# (eco_time.tcl) and routes the nets that they change, route routes the
# nets of ECO_NETS, antenna lists the nets that break the antenna rule, and
# finish fills and checks the layout. A routing step holds every other net:
# its wire is set aside and its shapes stand in as special wiring, which the
# routers take as fixed. On the full layout the detailed router otherwise
# reworks every worker, about two hours a pass for 190 changed nets
# (runs/eco_far_groups.rst). A second global route in one session left
# guides that missed pins (DRT-0218), so each round has a session.
set build $::env(BUILD_DIR)
set kit $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set db [ord::get_db]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
# The Vt rounds brought the SLVT and RVT views in. A second copy of a view
# crashes the router when it writes the pins' access points.
foreach {cell lef} {BUFx2_ASAP7_75t_SL asap7sc7p5t_28_SL_1x_220121a BUFx2_ASAP7_75t_R asap7sc7p5t_28_R_1x_220121a} {
    if {[$db findMaster $cell] eq "NULL"} {
        read_lef -library $kit/lef/$lef.lef
    }
}

proc find_iterm {inst_name term} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $term"
    }
    return $iterm
}

# A buffer of the given cell at x, y (database units) between net and the
# loads, which move to a new net behind it.
proc add_buffer {name cell x y net loads} {
    global block db
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco: no layout view of $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no longer on [$net getName]"
        }
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list $inst $net $output]
}

# HELD NETS
# Every routed signal net that the round does not route becomes special,
# with its wire's shapes as special boxes, and its wire is set aside. Its
# global-route guides go, since the detailed router rejects guides of a
# special net (DRT-0218).
proc hold_nets {routed} {
    global block
    set held {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || [dict exists $routed [$net getName]] || $wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $step]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire $swire]
    }
    return $held
}

proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Nets named by the router's markers.
proc marker_nets {report} {
    global block
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco: marker names no net: $line"
                }
                dict set nets $name $net
            }
        }
    }
    close $channel
    return $nets
}

set step $::env(ECO_STEP)
set changed {}
if {$step eq "edit"} {
    # EDITS
    set added {}
    set changed {}
    set counts {hold 0 split 0 clock 0}
    set channel [open $::env(ECO_FIXES)]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        set kind [lindex $fields 0]
        set index [dict get $counts $kind]
        switch $kind {
            hold {
                lassign $fields kind inst_name term cell
                set iterm [find_iterm $inst_name $term]
                set box [$iterm getBBox]
                lassign [add_buffer eco_hold_$index $cell [$box xCenter] [$box yCenter] [$iterm getNet] [list $iterm]] \
                    inst net output
            }
            split {
                lassign $fields kind net_name cell x y names
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco: no net $net_name"
                }
                set loads {}
                foreach pin [split $names ,] {
                    set slash [string last / $pin]
                    lappend loads [find_iterm [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
                }
                lassign [add_buffer eco_slew_$index $cell $x $y $net $loads] inst net output
            }
            clock {
                # A register clock pin moves to another leaf net of its
                # clock (eco_time.tcl); both nets are routed again.
                lassign $fields kind inst_name term from_name to_name
                set iterm [find_iterm $inst_name $term]
                set net [$block findNet $from_name]
                set output [$block findNet $to_name]
                if {$net eq "NULL" || $output eq "NULL"} {
                    error "eco: no net $from_name or $to_name"
                }
                if {[$iterm getNet] ne $net} {
                    error "eco: $inst_name/$term is not on $from_name"
                }
                $iterm disconnect
                $iterm connect $output
                dict incr counts $kind
                dict set changed [$net getName] $net
                dict set changed [$output getName] $output
                continue
            }
            default {
                error "eco: unknown line in $::env(ECO_FIXES): $line"
            }
        }
        dict incr counts $kind
        lappend added $inst
        dict set changed [$net getName] $net
        dict set changed [$output getName] $output
    }
    close $channel
    puts "eco: [dict get $counts hold] hold cells, [dict get $counts split] slew buffers, [dict get $counts clock] clock pin moves"

    # LEGALIZATION
    # Fillers go, every other placed cell is locked, and only the new cells move.
    global_connect
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}
if {$step eq "route"} {
    set channel [open $::env(ECO_NETS)]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        dict set changed $name $net
    }
    close $channel
}

# PIN ACCESS
# The routed layout keeps the router's access points of each pin, and a Vt
# move keeps those of the old cell, which are the new cell's too but are
# filed under the old cell's pins. The router then crashed when it wrote
# new access points (Signal 11 in dbITerm::setAccessPoint), so every stored
# access point goes, and the router computes them again.
if {$step in {edit route}} {
    set indices {}
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] {
                if {$index >= 0} {
                    $master clearPinAccess $index
                }
            }
        }
    }
}

# ROUTING
# A round routes the given nets, which lose their wires, with every other net
# held. The router cannot move a held wire, so the nets of the markers that a
# round leaves are routed in the next, with the held nets that they name.
# Antenna repair works the same way on the nets that break the rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
proc route_round {round nets repair} {
    global build
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set held [hold_nets $nets]
    puts "eco: round $round routes [dict size $nets] nets, [llength $held] held"
    global_route -congestion_report_file $build/reports/eco_congestion_$round.rpt
    if {$repair} {
        repair_antennas -jumper_only
    }
    detailed_route -output_drc $build/reports/eco_drc_$round.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
    release_nets $held
    return [marker_nets $build/reports/eco_drc_$round.rpt]
}

proc write_nets {nets} {
    set channel [open $::env(ECO_LEFT) w]
    dict for {name net} $nets {
        puts $channel $name
    }
    close $channel
}

if {$step in {edit route}} {
    write_nets [route_round $::env(ECO_ROUND) $changed [expr {$step eq "route" && $::env(ECO_REPAIR)}]]
    write_db $::env(ECO_OUT)
    exit
}

if {$step eq "antenna"} {
    set nets {}
    if {[check_antennas -report_file $build/reports/eco_antennas.txt]} {
        set channel [open $build/reports/eco_antennas.txt]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco: antenna report names no net: $line"
                }
                dict set nets $name $net
            }
        }
        close $channel
        if {![dict size $nets]} {
            error "eco: antenna violations but no net read from reports/eco_antennas.txt"
        }
    }
    write_nets $nets
    exit
}

if {![design_is_routed]} {
    error "nets are left unrouted after the ECO's routing"
}

# FILL AND CHECKS
# The Vt rounds placed SLVT and RVT cells, whose implants take fillers of
# their own Vt (DPL-0050 with the LVT fillers alone).
set fillers {}
foreach cell $::env(FILL_CELLS) {
    foreach flavor {L SL R} {
        lappend fillers [regsub {_L$} $cell _$flavor]
    }
}
filler_placement $fillers
global_connect
tee -file $build/reports/eco_checks.txt -quiet [list uplevel #0 {
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
}]
set channel [open $build/reports/eco_checks.txt]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![string match "*All shapes on net $net are connected*" $text]} {
        error "grid of $net is not in one piece: see reports/eco_checks.txt"
    }
}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
}

write_db $::env(ECO_OUT).partial
file rename -force $::env(ECO_OUT).partial $::env(ECO_OUT)

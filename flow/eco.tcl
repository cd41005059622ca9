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

# PARASITICS
# Extracted parasitics of the finished layout, signoff's or the flow's own,
# one file for the slow and one for the fast scenes.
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

remove_fillers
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

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_hold

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# DETAILED ROUTE
# The router takes its layers from set_routing_layers; this OpenROAD refuses
# its own layer options (DRT-0509).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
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
}

# DATABASE
# Both are written before extraction, which drops the router's patches.
write_stage eco
write_def $build/eco.def.partial
file rename -force $build/eco.def.partial $build/eco.def

report_extracted_timing eco

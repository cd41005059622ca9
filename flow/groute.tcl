source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
read_fast_libraries
read_db $build/cts.odb
define_flow_scenes {func shift}
set_parasitics
set_flow_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift

# GLOBAL ROUTE
# Lower layers keep more of their tracks free than the platform's flat 0.25,
# because M2 and M3 carry the pin access that detailed routing spends most
# of its time on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
report_to route_global.txt {
    global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/route_clock.tcl
report_to route_before_repair.txt {
    report_scene_slacks
}
# One repair round on the global routes: the edits in body, then
# legalization, the routes of the moved cells and their parasitics again.
proc repair_on_routes {body} {
    global build
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
}
if {$::env(ROUTE_REPAIR)} {
    repair_on_routes {
        repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
        repair_hold
        # Timing and hold repair leave some nets over the slew limit again (a
        # BUFx10 on 39 loads at 500 ps after the first pass), so the electrical
        # repair runs once more on the repaired routes.
        repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
    }
    # Legalizing some 2,600 new buffers moves their neighbours, and the
    # longer routes left 71 pins over the slew limit after the repair above
    # had cleared all but one, so the last electrical repair runs on the
    # routes after legalization.
    repair_on_routes {
        repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
    }
    # The repairs' buffers and their legalization move clock buffers, and
    # the routes of their nets took some branches later again: on the base
    # of 8224eed's tree bank 4's read slot 0 went from within +20 ps of the
    # free-running registers' mean after the balance to +55 ps at the end
    # (make clock-report CLOCK_SPEF=global, runs/route_clock.rst), with hold
    # at FF left at -21.3 ps on bank 8's read slots. So the branches are
    # balanced once more, and hold and slew repaired on the result.
    balance_on_routes $::env(ROUTE_CLOCK_ROUNDS_AFTER) route_clock_repaired
    repair_on_routes {
        repair_hold
        repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
    }
}
report_to route_global_timing.txt {
    report_scene_slacks
    puts ""
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# The worst paths on global routes, to set against the routed ones.
report_stage_timing groute

# ANTENNAS
# The technology LEF states no antenna rules, so this normally finds nothing.
# The library has no diode, so any repair uses jumpers.
repair_antennas -jumper_only -iterations 3
report_to route_check.txt {
    check_placement -verbose
}

# The routing guides are kept in the database, so detailed routing can start
# again from here.
write_stage groute

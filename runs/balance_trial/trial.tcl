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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
estimate_parasitics -global_routing
# The flow's balance script with no rounds defines the procedures and the
# tree's dummy loads; the trial's procedures then replace the flow's.
set ::env(ROUTE_CLOCK_ROUNDS) 0
source flow/route_clock.tcl
source runs/balance_trial/balance_trial.tcl
puts "=== before"
report_branch_offsets
dump_branch_offsets r-
balance_on_routes 4 trial_clock
write_db $build/trial_balanced.odb

source flow/common.tcl
source flow/timing.tcl
read_db $build/pdn.odb
read_sdc constraints/lacewing_func.sdc
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
set placement_args [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# SCAN CHAINS
set scan_chain_file $build/reports/scan_chains.txt
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every data port gets a buffer of its own next to its pin, so that the
# port's load and drive are one cell's whatever logic lies behind it. The
# base without them had 13 input ports straight on logic gates. Clock ports
# are left to the clock tree.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement
report_to place_check.txt {
    check_placement -verbose
}

# REPORTS
# A copy is kept ahead of the checks, so that a failed check can be read.
write_db $build/place.unchecked.odb
estimate_parasitics -placement
report_stage_timing place
report_supply_pins place

write_stage place

source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
read_fast_libraries
read_db $build/groute.odb
define_flow_scenes {func shift}
set_parasitics
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router's memory grows with the share of the first pass done, not with
# the thread count: at 6 threads it held 20 GB at 10%, 34 GB at 20% and about
# 43 GB from 30% on, against 47 GB at 30% on 13 threads. On a 48 GB machine
# it needs swap (runs/route_memory.rst).
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
# The layers are those of set_routing_layers above.
set route_args [list -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas -report_file $build/reports/route_antennas.txt] && $rounds < 3} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr rounds
}

# A copy is kept ahead of the checks, so that a failed check can be read.
write_db $build/route.unchecked.odb

# REPORTS
set markers 0
set channel [open $build/reports/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
set antennas [check_antennas]
report_to route_summary.txt {
    puts "router markers: $markers"
    puts "antenna violations: $antennas"
    puts "antenna repair rounds after routing: $rounds"
    report_wire_length -summary -detailed_route
    report_design_area
}
report_supply_pins route
if {![design_is_routed]} {
    error "nets are left unrouted: see reports/route_drc.rpt"
}

write_stage route

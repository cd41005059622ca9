source flow/common.tcl
source flow/timing.tcl
read_db $build/place.odb
read_sdc constraints/lacewing_func.sdc
set_parasitics
set_flow_dont_use

# TEST CONTROL NETS
# scan_en reaches all 32,000 scan flip-flops. Case analysis holds it constant,
# so placement left it unbuffered, and the router then spent most of an hour
# on that one net. It is buffered here as the clock tree stage does.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
global_connect
read_sdc constraints/lacewing_func.sdc

# GLOBAL ROUTE
# Signals stay on M2 to M7. The platform's script sets the layers and the
# track adjustment from the same variables.
source $kit/fastroute.tcl
report_to grt_route.txt {
    global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
}

# REPORTS
estimate_parasitics -global_routing
report_stage_timing grt
report_supply_pins grt

write_stage grt

source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
read_fast_libraries
read_db $build/route.odb
define_flow_scenes {func shift}
set_parasitics
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the M1 wires around them.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
report_to final_checks.txt {
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
}
set channel [open $build/reports/final_checks.txt]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![string match "*All shapes on net $net are connected*" $text]} {
        error "grid of $net is not in one piece: see reports/final_checks.txt"
    }
}
report_supply_pins final

# DATABASE
# Both are written before extraction, which drops the router's patches.
write_stage final
write_def $build/final.def.partial
file rename -force $build/final.def.partial $build/final.def

report_extracted_timing final

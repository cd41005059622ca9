# CLOCKS
create_clock -name aclk -period 10000 [get_ports aclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Shift mode: scan_en selects every flip-flop's scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode holds the reset synchronizers inactive.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] lacewing_common.sdc]
source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 14 run on aclk and chain 15 on pclk.
set aclk_outside [at_mean_arrival aclk]
set pclk_outside [at_mean_arrival pclk]
set aclk_scan_inputs {}
set aclk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend aclk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend aclk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$aclk_outside -max 3000 $aclk_scan_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_scan_inputs
set_output_delay {*}$aclk_outside -max 3000 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_scan_outputs
set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
foreach prefix {rd_axi_* wr_axi_*} {
    set inputs [get_ports -filter "direction == input" $prefix]
    set outputs [get_ports -filter "direction == output" $prefix]
    set_input_delay {*}$aclk_outside -max 3000 $inputs
    set_input_delay {*}$aclk_outside -min 0 $inputs
    set_output_delay {*}$aclk_outside -max 3000 $outputs
    set_output_delay {*}$aclk_outside -min 0 $outputs
}
set_output_delay {*}$aclk_outside -max 3000 [get_ports irq]
set_output_delay {*}$aclk_outside -min 0 [get_ports irq]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 3000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 3000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

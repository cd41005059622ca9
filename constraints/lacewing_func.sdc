# CLOCKS
create_clock -name aclk -period 1000 [get_ports aclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode: scan_en low keeps every flip-flop on its data input and
# leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_mode low lets the reset synchronizers follow the resets.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] lacewing_common.sdc]
source /opt/signoff/sdc.tcl

# AXI PORTS
set aclk_outside [at_mean_arrival aclk]
foreach prefix {rd_axi_* wr_axi_*} {
    set inputs [get_ports -filter "direction == input" $prefix]
    set outputs [get_ports -filter "direction == output" $prefix]
    set_input_delay {*}$aclk_outside -max 400 $inputs
    set_input_delay {*}$aclk_outside -min 0 $inputs
    set_output_delay {*}$aclk_outside -max 400 $outputs
    set_output_delay {*}$aclk_outside -min 0 $outputs
}

# INTERRUPT
set_output_delay {*}$aclk_outside -max 550 [get_ports irq]
set_output_delay {*}$aclk_outside -min 0 [get_ports irq]

# APB PORTS
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN PORTS
# In the functional mode scan_en is low, so scan_in reaches only scan inputs
# that no flip-flop selects, and scan_out repeats the last register of each
# chain to no receiver. They are held to 500 ps on the clock of their chain,
# half an aclk cycle, so that each stays a registered port with a bound, and
# their real budget is checked in the shift mode.
set aclk_scan_inputs {}
set aclk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend aclk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend aclk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$aclk_outside -max 500 $aclk_scan_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_scan_inputs
set_output_delay {*}$aclk_outside -max 500 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_scan_outputs
set_input_delay {*}$pclk_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

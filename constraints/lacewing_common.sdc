# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports irq]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their arcs
# carry twice the derate of the kit's cells, and their setup checks grow by
# the same 10 percent. An early check derate below 1 would shrink their hold
# requirement, so none is set.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# RESETS
# aresetn and presetn clear their synchronizers asynchronously, so the paths
# from the pins carry a bound of one aclk period instead of a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {aresetn presetn}]
# Assertion is asynchronous and release is retimed by the synchronizer, so no
# hold or removal check applies from the pins.
set_false_path -hold -from [get_ports {aresetn presetn}]

# APB CROSSING
# pclk and aclk are asynchronous. Only the request and acknowledge bits are
# synchronized, and the held address, write data and read data are stable
# before the far side samples them, so the crossing is bounded to one aclk
# period in each direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks aclk]
# The same bound from the aclk half back to the APB slave.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks aclk]
# Hold has no meaning between asynchronous clocks, in this direction too.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks pclk]

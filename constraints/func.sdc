# Babbitt-DPD functional mode (times in ps, capacitance in fF)

# Clocks
#
# The 1228.8 MHz grade gives its core period through the environment.
# Without it the period is release 1.0's 1000 ps.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again after clock tree synthesis with
# clock_tree_built set, so that the port delays below move to the mean
# arrival of the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the
# derate of the standard cells.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan is off in functional mode: the scan flops take D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_data[*] ring_out_valid}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Capture input
set capture_inputs [get_ports {cap_data[*] cap_valid cap_start}]
set_input_delay {*}$core_clock -max 400 $capture_inputs
set_input_delay {*}$core_clock -min 0 $capture_inputs

# Coefficient output
set_input_delay {*}$core_clock -max 450 [get_ports coef_ready]
set_input_delay {*}$core_clock -min 0 [get_ports coef_ready]
set coefficient_outputs [get_ports {coef_valid coef_data[*] coef_branch[*] coef_index[*]}]
set_output_delay {*}$core_clock -max 450 $coefficient_outputs
set_output_delay {*}$core_clock -min 0 $coefficient_outputs

# Scan chains 0 to 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Ring input and output
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max 2250 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chain 8
set_input_delay {*}$ring_clock -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Both reset ports assert asynchronously and reach only the first stage of
# their reset synchronizer, so they get a delay bound and no hold check.
# The zero input delays only give the timer a start for the bound.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and ring_clk are asynchronous. Every path between them ends on a
# sync_2ff first stage or on a handshake data register that stays stable
# while a synchronized request is in flight, so it is bounded to one core
# period instead of being timed against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

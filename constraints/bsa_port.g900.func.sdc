# CLOCK
create_clock -name clk_smp -period 900 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, which serves unchanged at every corner, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode keeps the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the test mode low.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]

# Sample word at the west edge, the top's 450 ps and 150 ps of top wiring
set_input_delay {*}$smp -max 600 [get_ports rx_data*]
set_input_delay {*}$smp -min 0 [get_ports rx_data*]

# Lanes at the east edge, the top's 400 ps and 150 ps of top wiring
set_input_delay {*}$smp -max 550 [get_ports lane*_ready]
set_input_delay {*}$smp -min 0 [get_ports lane*_ready]
set_output_delay {*}$smp -max 550 [get_ports -filter "direction == output" lane*]
set_output_delay {*}$smp -min 0 [get_ports -filter "direction == output" lane*]

# Window, control and status, registered at both ends and split at half the period
set_input_delay {*}$smp -max 450 [get_ports {win_* ctl_*}]
set_input_delay {*}$smp -min 0 [get_ports {win_* ctl_*}]
set_output_delay {*}$smp -max 450 [get_ports st_*]
set_output_delay {*}$smp -min 0 [get_ports st_*]

# Scan chains, registered at both ends and split at half the period
set_input_delay {*}$smp -max 450 [get_ports scan_in*]
set_input_delay {*}$smp -min 0 [get_ports scan_in*]
set_output_delay {*}$smp -max 450 [get_ports scan_out*]
set_output_delay {*}$smp -min 0 [get_ports scan_out*]

# RESET
# The raw reset is asynchronous and reaches only the reset synchronizer, so it gets a bound, not a budget.
set_max_delay 450 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer times the release itself, so removal at its first stage has no meaning.
set_false_path -hold -from [get_ports rst_n]

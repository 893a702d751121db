# CLOCKS
create_clock -name clk_smp -period 900 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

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
set cfg [at_mean_arrival clk_cfg]

# CLK_SMP PORTS
# Sample words at the west edge
set_input_delay {*}$smp -max 450 [get_ports rx*]
set_input_delay {*}$smp -min 0 [get_ports rx*]

# Lanes at the east edge
set_input_delay {*}$smp -max 400 [get_ports lane*_ready]
set_input_delay {*}$smp -min 0 [get_ports lane*_ready]
set_output_delay {*}$smp -max 400 [get_ports -filter "direction == output" lane*]
set_output_delay {*}$smp -min 0 [get_ports -filter "direction == output" lane*]

# Detections at the north edge
set_output_delay {*}$smp -max 400 [get_ports det*]
set_output_delay {*}$smp -min 0 [get_ports det*]

# Grants at the north edge
set_input_delay {*}$smp -max 450 [get_ports -filter "direction == input" mac_*]
set_input_delay {*}$smp -min 0 [get_ports -filter "direction == input" mac_*]
set_output_delay {*}$smp -max 400 [get_ports mac_grant_ready]
set_output_delay {*}$smp -min 0 [get_ports mac_grant_ready]

# Feedthrough from south to north
set_input_delay {*}$smp -max 500 [get_ports ft_in*]
set_input_delay {*}$smp -min 0 [get_ports ft_in*]
set_output_delay {*}$smp -max 500 [get_ports ft_out*]
set_output_delay {*}$smp -min 0 [get_ports ft_out*]

# Scan chains 0 to 8 at the south edge
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$smp -max 450 $smp_scan_in
set_input_delay {*}$smp -min 0 $smp_scan_in
set_output_delay {*}$smp -max 400 $smp_scan_out
set_output_delay {*}$smp -min 0 $smp_scan_out

# CLK_CFG PORTS
# Register port at the north edge
set_input_delay {*}$cfg -max 2000 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$cfg -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg -max 2000 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg -min 0 [get_ports -filter "direction == output" cfg_*]

# Scan chain 9 at the south edge
set_input_delay {*}$cfg -max 450 [get_ports {scan_in[9]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg -max 400 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[9]}]

# CROSSINGS
# Register port requests reach clk_smp only through a synchronizer or as words it qualifies, so one sampling period bounds them.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
# Acknowledges and read words reach clk_cfg only through a synchronizer or as words it qualifies, so one sampling period bounds them.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
# The clocks are asynchronous, so a hold check from clk_cfg to clk_smp has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
# The clocks are asynchronous, so a hold check from clk_smp to clk_cfg has no meaning.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]

# RESETS
# Both raw resets are asynchronous and reach only reset synchronizers, so they get a bound, not a budget.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}]
# The synchronizers time the release themselves, so removal at their first stage has no meaning.
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}]

# Lane port budgets

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Take budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]
set core_outside [at_mean_arrival core_clk]

# Budget the converter port
# The converter interface keeps 65% of the period and the top 0.5 ns for its
# port buffer and wire, so the lane sees 6.03 ns at 8.51 ns.
set converter_delay [expr {0.65 * $core_period + 0.5}]
set_input_delay {*}$core_outside -max $converter_delay [get_ports {adc_sample[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_sample[*]}]
set_output_delay {*}$core_outside -max $converter_delay [get_ports {dac_code[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dac_code[*]}]

# Budget the north ports
# The top keeps 60% of the period between its registers and the north pins.
set north_delay [expr {0.6 * $core_period}]
set north_inputs [get_ports {history_in[*] difference_in[*] coef_word[*] ctrl_* lane_id[*]}]
set north_outputs [get_ports {history_out[*] difference_out[*]}]
set_input_delay {*}$core_outside -max $north_delay $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max $north_delay $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# Budget the scan ports
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Bound the lane reset
# rst_n is the top's synchronized reset, but the lane takes it asynchronously
# into its own scp_reset_sync. Bound it to the lane's 40% share of a functional
# core_clk period, which also holds the reset tree behind the test_mode bypass,
# and drop the removal check.
set_max_delay [expr {0.4 * 8.51}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

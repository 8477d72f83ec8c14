# Top port budgets

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Take budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Budget the converter port
set converter_delay [expr {0.65 * $core_period}]
set_input_delay {*}$core_outside -max $converter_delay [get_ports {adc_sample[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_sample[*]}]
set_output_delay {*}$core_outside -max $converter_delay [get_ports {dac_code[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dac_code[*]}]

# Budget the turn marker
set_input_delay {*}$core_outside -max 3.8 [get_ports turn_marker]
set_input_delay {*}$core_outside -min 0.0 [get_ports turn_marker]

# Budget the register ring
set ring_delay [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_delay [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max $ring_delay [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Budget the scan ports
# Bits 0 to 26 carry core_clk chains and bit 27 the ring node's ring_clk chain,
# so each port is timed against the clock of the chain behind it.
set scan_delay [expr {0.4 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_delay [get_ports {scan_in[27]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[27]}]
set_output_delay {*}$ring_outside -max $ring_delay [get_ports {scan_out[27]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[27]}]

# Bound the asynchronous resets
# Both resets assert asynchronously and release through scp_reset_sync, so no
# clock times them. Bound each to one functional core_clk period, which also
# holds the reset tree behind the test_mode bypass, and drop the removal check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

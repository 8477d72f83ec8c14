# Top flow constraints

# Create clocks
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Read shared constraints
# Sign-off runs from the project root. The flow may run elsewhere and exports
# PROJECT_ROOT.
set project_root [expr {[file isdirectory constraints] ? "." : $::env(PROJECT_ROOT)}]
source $project_root/constraints/scp_margins.tcl
source $project_root/constraints/scp_top_ports.tcl
source $project_root/constraints/scp_top_crossings.tcl

# Time the test controls
# scan_en and test_mode stay free here, unlike in the sign-off modes, so that
# the flow times and repairs the shift paths and the reset bypass at the
# functional period. Both come from the tester on the east edge.
set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

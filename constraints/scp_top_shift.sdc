# Top scan shift mode

# Create clocks
# The tester shifts both domains at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold test controls on
# Shift holds scan_en high and bypasses the reset synchronizers with test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Read shared constraints
# Sign-off runs from the project root. The flow may run elsewhere and exports
# PROJECT_ROOT.
set project_root [expr {[file isdirectory constraints] ? "." : $::env(PROJECT_ROOT)}]
source $project_root/constraints/scp_margins.tcl
source $project_root/constraints/scp_top_ports.tcl
source $project_root/constraints/scp_top_crossings.tcl

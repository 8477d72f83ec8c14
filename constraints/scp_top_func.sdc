# Top functional mode

# Create clocks
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold test controls off
# Scan and test mode are inactive in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Read shared constraints
# Sign-off runs from the project root. The flow may run elsewhere and exports
# PROJECT_ROOT.
set project_root [expr {[file isdirectory constraints] ? "." : $::env(PROJECT_ROOT)}]
source $project_root/constraints/scp_margins.tcl
source $project_root/constraints/scp_top_ports.tcl
source $project_root/constraints/scp_top_crossings.tcl

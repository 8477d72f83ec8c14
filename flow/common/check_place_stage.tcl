# Placement checks

source $::env(FLOW_COMMON)/checks.tcl

# Connect the supplies of the buffers that repair added
global_connect

check_constraints
check_macros
check_supplies
check_legal_placement

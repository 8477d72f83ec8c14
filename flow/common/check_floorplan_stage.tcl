# Floorplan checks

source $::env(FLOW_COMMON)/checks.tcl
check_constraints
check_macros
check_supplies -floorplanning

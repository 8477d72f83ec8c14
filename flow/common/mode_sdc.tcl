# Constraints of one sign-off mode for the hand-off

# Load the routed level at the slow corner with its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints as sign-off reads them, after the clock tree
set ::clock_tree_built 1
set mode $::env(VIEWS_MODE)
set name $::env(DESIGN_NAME)
read_sdc $::env(PROJECT_ROOT)/constraints/${name}_$mode.sdc

# Write them flat: the port budgets keep their reference pins, so the file
# serves every corner
file mkdir $::env(RESULTS_DIR)/routed
write_sdc -no_timestamp $::env(RESULTS_DIR)/routed/${name}_$mode.sdc

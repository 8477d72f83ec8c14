# Routed level views

# Drop the driving cells from the constraints, because write_timing_model
# counts them into every arc, and the clock port's into the insertion delay
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^set_driving_cell}]
close $channel
set channel [open $::env(RESULTS_DIR)/6_9_views.sdc w]
puts $channel [join $constraints "\n"]
close $channel

# Load one corner alone (CORNERS) with the extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_9_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write this corner's timing view and the abstract LEF
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set folder $::env(RESULTS_DIR)/routed
file mkdir $folder
write_timing_model -library_name ${name}_$corner -cell_name $name $folder/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$name.lef

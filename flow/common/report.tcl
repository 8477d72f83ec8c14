# Placement report

# Load the placed level with the slow corner alone
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/3_7_summary.txt w]

# Print a line to the log and the summary
proc note { line } {
  global summary
  puts $line
  puts $summary $line
}

note "Level: $::env(DESIGN_NAME), placed, slow corner (1.08 V, 125 C), SDC $::env(FLOW_SDC)"

# Count cells and measure utilization
set cells 0
set flops 0
set buffers 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [is_physical_only_master $master] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [$master isSequential] } {
    incr flops
  } elseif { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] } {
    incr buffers
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
note [format "Die: %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
note [format "Core: %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $core_area]
note "Standard cells: $cells ($flops sequential, $buffers buffers and inverters)"
note [format "Cell area: %.0f um2, macro area: %.0f um2" $cell_area $macro_area]
note [format "Utilization: %.1f%% (cells and macros over the core)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Report timing
with_output_to_variable timing {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
note [string trim $timing]
report_checks -path_delay max -group_path_count 20 -format summary > $reports/3_7_setup_endpoints.rpt
set channel [open $reports/3_7_setup_endpoints.rpt]
note "Worst setup paths:\n[string trim [read $channel]]"
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $reports/3_7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_7_hold_paths.rpt

# Route globally to measure congestion
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/3_7_congestion.rpt -verbose
set routing [utl::teeStringEnd]
regexp {Final congestion report:\n(.*Total[^\n]*)} $routing -> table
note "Global route congestion:\n$table"
close $summary

# Save the pictures
gui::show "source $::env(FLOW_COMMON)/image.tcl" false

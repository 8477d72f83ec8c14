# Routed level report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/6_9_summary.txt w]

# Print a line to the log and the summary
proc note { line } {
  global summary
  puts $line
  puts $summary $line
}

note "Level: $::env(DESIGN_NAME), routed, extracted parasitics, corners $::env(CORNERS)"

# Measure utilization without fill
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![is_physical_only_master $master] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
note "Standard cells without fill: $cells"
note [format "Cell area: %.0f um2, macro area: %.0f um2, core: %.0f um2" $cell_area $macro_area $core_area]
note [format "Utilization: %.1f%% (cells without fill and macros over the core)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Report timing at each corner
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set file $::env(REPORTS_DIR)/6_9_${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -format end -digits 3 > $file
    set channel [open $file]
    note "Corner $corner, worst $check endpoints:\n[string trim [read $channel]]"
    close $channel
  }
}
with_output_to_variable totals {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
note "All corners:\n[string trim $totals]"

# Report the SRAM clock arrival against the registers'
with_output_to_variable skew { report_clock_skew -digits 3 }
note [string trim $skew]
set macros [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  $inst getName
}]
report_checks -path_delay min -to [get_pins -of_objects [get_cells $macros] -filter "direction == input"] \
  -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/6_9_sram_hold.rpt
close $summary

# Save a picture of the signal routing, about 100,000 pixels, which keeps it
# under 150 kB
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr { sqrt($width * $height / 100000.0) }]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/Metal1} visible false
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Layers/TopMetal2} visible false
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $::env(REPORTS_DIR)/6_9_routed.png
" false

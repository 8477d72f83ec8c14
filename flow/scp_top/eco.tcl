# Timing repair on the routed top

# This runs in the routing step, after detailed routing. A routed database
# that is read back holds no global routes for its routed nets, which the
# repair needs for the nets that it changes (RSZ-0074), and the detailed
# router cannot read back its own off-grid joins to the macro pins (DRT-1010,
# run route-03).
set block [ord::get_db_block]
set ::setup_margin 0.05
set ::hold_margin 0.05

# Extract the routed wires, with the capacitance of the RC corners that
# sign-off times against: 1.12 at the slow corner, 0.88 at the fast one
proc read_routed_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/$name.spef \
      > $::env(RESULTS_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

# Count the misses that the repair takes on
proc misses { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
  set setup [expr { [worst_slack -max] < $::setup_margin }]
  set hold [expr { [worst_slack -min] < $::hold_margin }]
  puts [format "Routed: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    [worst_slack -max] [worst_slack -min] $electrical]
  return [expr { $electrical + $setup + $hold }]
}

# Hold test_mode at 0, as in the func mode. The flow's constraints leave it
# free, so that its paths through the reset bypasses, which hold still in
# either mode, would otherwise be timed at the core clock.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
read_routed_parasitics 5_2_route_before_repair
report_tns -digits 3
if { [misses] == 0 } {
  puts "Nothing to repair after routing"
  return
}
write_db $::env(RESULTS_DIR)/5_2_route_before_repair.odb

# Note each cell's master and place, and each net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair slew and capacitance, then setup, then hold
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::hold_margin -verbose
detailed_placement
global_route -end_incremental -allow_congestion

# Take up the wires of every net whose pins changed, moved or were resized
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set redo [expr { ![dict exists $pins_before $name] }]
  if { !$redo } {
    set redo [expr { [dict get $pins_before $name] != [lsort [lmap iterm [$net getITerms] { $iterm getName }]] }]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { ![dict exists $before $inst_name] || [dict get $before $inst_name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set redo 1
    }
  }
  if { $redo } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "Nets to route again: $changed"

# Route them with the step's own settings, and report the result
detailed_route {*}$::all_args
if { [repair_antennas] } {
  detailed_route {*}$::all_args
}
read_routed_parasitics 5_2_route_after_repair
report_tns -digits 3
misses

# Setup repair on the routed level (ECO stage)
#
# Detailed routing in a crowded region can lengthen a few nets beyond their
# global-route estimate, so that a path met at global routing misses once the
# layout is extracted (run route-08). This stage extracts the routed level,
# scales the capacitance to each corner as sign-off does, and repairs setup in
# the functional mode by taking out strings of buffers in series on the failing
# paths, sizing up cells and swapping pins: no cell is added. Unchanged
# cells are locked while the changed ones are legalized, so that only the nets
# of changed cells are routed again. Rerouting those nets in a crowded region
# cost 0.03 to 0.19 ns of the estimate (run route-10), hence the margin. With
# nothing under the margin it writes the routed database unchanged.
#
# It runs in three sessions (ECO_PASS), because extraction rewrites the wires
# that join the lanes' and tables' off-grid pins in a form that the detailed
# router of the same session then refuses (DRT-1010):
#   extract  extracts 5_3_fillcell.odb and reports its timing
#   repair   reads that extraction, repairs and writes 5_route.odb
#   check    extracts 5_route.odb and reports its timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::eco_pass $::env(ECO_PASS)
set ::eco_margin 0.15
set ::eco_label [dict get {extract before repair before check after} $::eco_pass]
read_db $::env(RESULTS_DIR)/[dict get {extract 5_3_fillcell.odb repair 5_3_fillcell.odb \
  check 5_route.odb} $::eco_pass]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
if { [file exists $::env(LEVEL_DIR)/rc.tcl] } {
  source $::env(LEVEL_DIR)/rc.tcl
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::eco_block [ord::get_db_block]

# Print the worst slack at both corners
proc eco_report { } {
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $::eco_label \
    [worst_slack -max] [worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Extract the level and write its parasitics at each corner, with the
# capacitance scaled as sign-off scales it
source $::env(FLOW_COMMON)/scale_spef.tcl
proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw $::env(RESULTS_DIR)/5_4_eco_$::eco_label.spef
  write_spef $raw
  foreach corner {slow fast} {
    scale_spef $raw $::env(RESULTS_DIR)/5_4_eco_${::eco_label}_$corner.spef $corner
  }
}

# Read the written parasitics of each corner
proc eco_read { } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${::eco_label}_$corner.spef
  }
}

if { $::eco_pass != "repair" } {
  eco_extract
  eco_read
  eco_report
  exit
}

eco_read
eco_report
if { [worst_slack -max] >= $::eco_margin } {
  puts "ECO: no setup slack under $::eco_margin ns, the routed level is kept as it is"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}


# Name each pin's net on a cell
proc eco_connections { inst } {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend connections [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $connections
}

# Remember each cell's master, its connections and its placement status
remove_fillers
array set master {}
array set pins {}
array set status {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set pins($name) [eco_connections $inst]
}

# Take out strings of buffers in series on the paths under the margin: each
# buffer whose input net comes from another buffer and has no other load.
# Such a string of 18 buffers, 0.12 ns each, ran in a zigzag inside 50 um on
# the turn tracker's phase paths (run route-10).
proc eco_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc eco_chained { inst } {
  if { ![eco_buffer $inst] } {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  return [expr { $sinks == 1 && $driver != "NULL" && [eco_buffer $driver] }]
}
set chained {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::eco_margin \
  -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst [$::eco_block findInst [file dirname [get_full_name $pin]]]
    if { $inst != "NULL" && [eco_chained $inst] && [lsearch -exact $chained [$inst getName]] < 0 } {
      lappend chained [$inst getName]
    }
  }
}
puts "ECO: [llength $chained] buffers in series on paths under the margin"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
}
report_worst_slack -max -digits 3

# Take out buffers, size up and swap pins on the failing paths
global_route -start_incremental
repair_timing -setup -setup_margin $::eco_margin -sequence "unbuffer,sizeup,swap" \
  -skip_gate_cloning -skip_buffering -verbose

# Find the changed cells: a new master or new connections
set changed {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { ![info exists master($name)] } {
    error "ECO: the repair added cell $name"
  }
  if { $master($name) != [[$inst getMaster] getName] || $pins($name) != [eco_connections $inst] } {
    lappend changed $inst
  }
}
set removed 0
foreach name [array names master] {
  if { [$::eco_block findInst $name] == "NULL" } {
    incr removed
  }
}
puts "ECO: [llength $changed] cells changed, $removed buffers taken out"

# Legalize the changed cells alone: lock every other placed cell meanwhile
foreach inst [$::eco_block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    set status([$inst getName]) PLACED
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $changed {
  set place([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach name [array names status] {
  [$::eco_block findInst $name] setPlacementStatus $status($name)
}
check_placement
foreach inst $changed {
  set name [$inst getName]
  lassign $place($name) x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "ECO: %s %s -> %s, moved %.2f um" $name $master($name) \
    [[$inst getMaster] getName] [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]]
}

# Route again every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO: [dict size $nets] nets to route again"
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Take the clock nets' non-default rules off while routing, and put them back
# after: the router reads the routed clock wires back as spacing errors against
# the rails under those rules (149 on the unchanged top, none without them),
# and would route the clock nets again to clear them
set rules {}
foreach net [$::eco_block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: non-default rules taken off [expr { [llength $rules] / 2 }] nets while routing"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if { [check_antennas] } {
  error "ECO: antenna violations remain after $rounds rounds of repair"
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
if { [detailed_route_num_drvs] > 0 } {
  error "ECO: detailed routing left [detailed_route_num_drvs] violations"
}

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Fill again and keep the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

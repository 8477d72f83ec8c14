# Timing repair on the routed level (ECO stage)
#
# Detailed routing in a crowded region can lengthen a few nets beyond their
# global-route estimate, so that a path met at global routing misses once the
# layout is extracted (run route-08). This stage extracts the routed level,
# scales the capacitance to each corner as sign-off does, and repairs it in
# the functional mode. Setup is repaired first without adding a cell: strings
# of buffers in series on the failing paths are taken out, delay cells that
# hold repair put on them are shortened where hold allows, and cells are
# sized up and pins swapped. Hold is then repaired at both corners with delay
# cells on the data paths. Unchanged cells are locked while the changed ones
# are legalized, so that only the nets of changed cells are routed again, and
# the clock nets keep the wires and rules that the clock tree's routing gave
# them. Rerouting those nets in a crowded region cost 0.03 to 0.19 ns of the
# estimate (run route-10), hence the setup margin. With nothing under either
# margin it writes the routed database unchanged.
#
# It runs in separate sessions (ECO_PASS), because extraction rewrites the
# wires that join the lanes' and tables' off-grid pins in a form that the
# detailed router of the same session then refuses (DRT-1010):
#   extract  extracts 5_3_fillcell.odb and reports its timing
#   repair   reads the last extraction, repairs and writes 5_route.odb
#   check    extracts 5_route.odb, reports its timing, and flags a miss
# The repair and the check are repeated while setup or hold is missed
# (ECO_ROUND, at most three rounds).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::eco_pass $::env(ECO_PASS)
set ::eco_round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set ::eco_margin 0.15
set ::eco_hold_margin 0.05
set ::eco_open $::env(RESULTS_DIR)/5_4_eco_open
if { $::eco_pass == "extract" || ($::eco_pass == "repair" && $::eco_round == 1) } {
  set ::eco_label before
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
} else {
  set ::eco_label after
  read_db $::env(RESULTS_DIR)/5_route.odb
}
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
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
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
  file delete -force $::eco_open
  eco_extract
  eco_read
  eco_report
  if { $::eco_pass == "check" && ([worst_slack -max] < 0 || [worst_slack -min] < 0) } {
    puts "ECO: round $::eco_round left setup or hold missed"
    close [open $::eco_open w]
  }
  exit
}

eco_read
eco_report
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { [worst_slack -max] >= $::eco_margin && [worst_slack -min] >= $::eco_hold_margin && $electrical == 0 } {
  puts "ECO: no setup slack under $::eco_margin ns, no hold slack under $::eco_hold_margin ns\
    and no pin over its slew or capacitance limit, the routed level is kept as it is"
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

# Remember where each clock pin is
proc eco_pin_box { iterm } {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set clock_pin {}
foreach net [$::eco_block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    foreach iterm [$net getITerms] {
      set clock_pin([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) [eco_pin_box $iterm]
    }
  }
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

# Shorten delay cells on the paths under the margin where hold allows. Hold
# repair ahead of routing put some on paths that became critical once the
# level was extracted: on the top of run route-12, a 0.6 ns delay cell on a
# path that missed setup by 0.05 ns had 0.53 ns of hold slack.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set delay_hold_margin 0.1
set delayed {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::eco_margin \
  -group_path_count 10000 -endpoint_path_count 1] {
  set path_pins [[$path_end path] pins]
  set endpoint [get_property $path_end endpoint]
  foreach pin $path_pins {
    set inst [$::eco_block findInst [file dirname [get_full_name $pin]]]
    if { $inst != "NULL" && [lsearch -exact $delay_cells [[$inst getMaster] getName]] >= 0 } {
      lappend delayed $endpoint [$inst getName]
    }
  }
}
set shortened 0
foreach {endpoint name} $delayed {
  set original [[[$::eco_block findInst $name] getMaster] getName]
  set output [get_pins [string map {[ \\[ ] \\]} $name]/X]
  set best $original
  foreach shorter [lrange $delay_cells [expr { [lsearch -exact $delay_cells $original] + 1 }] end] {
    replace_cell $name $shorter
    if { [get_property $output slack_min] < $delay_hold_margin } {
      break
    }
    set best $shorter
    if { [get_property $endpoint slack_max] >= $::eco_margin } {
      break
    }
  }
  replace_cell $name $best
  if { $best != $original } {
    incr shortened
    puts [format "ECO: %s %s -> %s, setup slack %.3f ns at %s, hold slack %.3f ns" $name $original $best \
      [get_property $endpoint slack_max] [get_full_name $endpoint] [get_property $output slack_min]]
  }
}
puts "ECO: $shortened delay cells shortened"
report_worst_slack -max -digits 3

# Set every clock net's wire aside until routing is done, because the repair
# destroys the wires of the nets on a cell that it resizes, among them the
# clock net of a flop
set held {}
foreach net [$::eco_block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "ECO: clock net [$net getName] has no wire"
    }
    $wire detach
    lappend held $net $wire
  }
}

# Size up and swap pins on the failing paths. The repair's own buffer
# removal is left out: on the routed top of run route-12 it crashed
# (signal 11 in Resizer::stitchTrees, from UnbufferMove), and the strings
# above are taken out already.
global_route -start_incremental
repair_timing -setup -setup_margin $::eco_margin -sequence "sizeup,swap" \
  -skip_gate_cloning -skip_buffering -verbose
foreach inst [$::eco_block getInsts] {
  if { ![info exists master([$inst getName])] } {
    error "ECO: the setup repair added cell [$inst getName]"
  }
}

# Keep clocked cells at their own masters and places, since their clock
# wires are held
proc eco_clocked { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { $master($name) != [[$inst getMaster] getName] && [eco_clocked $inst] } {
    replace_cell $name $master($name)
    puts "ECO: $name kept as $master($name), since its clock wire is held"
  }
}

# Repair hold with delay cells on the data paths, at both corners. Rerouting
# took 0.02 ns of the margin on the top of run route-12, and flat timing
# reads hold inside a partition a few picoseconds worse.
repair_timing -hold -hold_margin $::eco_hold_margin -verbose

# Size up the drivers of pins over their slew or capacitance limit, one
# drive strength a round. The first table's enables came out 0.01 ns over
# their slew limit once routed (run signoff-06).
proc eco_electrical_drivers { } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if { ![string match "*(VIOLATED)*" $line] || ![regexp {^\s*(\S+)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$::eco_block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst != "NULL" && [lsearch -exact $drivers $inst] < 0 } {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}
for { set round 1 } { $round <= 3 } { incr round } {
  set resized 0
  foreach inst [eco_electrical_drivers] {
    set name [$inst getName]
    set current [[$inst getMaster] getName]
    if { [eco_clocked $inst] || ![regexp {^(.*_)([0-9]+)$} $current -> family size] } {
      puts "ECO: $name ($current) drives a pin over its limit and is not sized"
      continue
    }
    set larger {}
    foreach cell [get_lib_cells -quiet */${family}*] {
      if { [regexp "^[string map {. \\.} $family](\[0-9\]+)\$" [get_name $cell] -> strength] && $strength > $size } {
        lappend larger [list $strength [get_name $cell]]
      }
    }
    if { [llength $larger] == 0 } {
      puts "ECO: $name ($current) drives a pin over its limit and has no larger size"
      continue
    }
    set stronger [lindex [lsort -integer -index 0 $larger] 0 1]
    replace_cell $name $stronger
    puts "ECO: $name $current -> $stronger for a pin over its slew or capacitance limit"
    incr resized
  }
  if { $resized == 0 } {
    break
  }
}

# Find the changed cells: a new cell, a new master or new connections
set changed {}
set added 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { ![info exists master($name)] } {
    lappend changed $inst
    incr added
    puts "ECO: hold repair added $name ([[$inst getMaster] getName])"
  } elseif { $master($name) != [[$inst getMaster] getName] || $pins($name) != [eco_connections $inst] } {
    lappend changed $inst
  }
}
set removed 0
foreach name [array names master] {
  if { [$::eco_block findInst $name] == "NULL" } {
    incr removed
  }
}
puts "ECO: [llength $changed] cells changed, $added of them added, $removed buffers taken out"

# Legalize the changed cells alone: lock every other placed cell meanwhile
foreach inst [$::eco_block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ([lsearch -exact $changed $inst] < 0 || [eco_clocked $inst]) } {
    set status([$inst getName]) PLACED
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $changed {
  set place([$inst getName]) [$inst getLocation]
  if { ![info exists master([$inst getName])] } {
    set master([$inst getName]) new
  }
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

# Route again every net on a changed cell except the clock nets, whose
# cells kept their masters and places
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if { ![info exists clock_pin($pin)] || $clock_pin($pin) != [eco_pin_box $iterm] } {
        error "ECO: clock pin $pin moved, and its clock net [$net getName] is held"
      }
      continue
    }
    dict set nets [$net getName] $net
  }
}
puts "ECO: [dict size $nets] nets to route again"
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Hold the clock nets while routing: each one's wire shapes are copied into
# special wiring, which the router reads as fixed and does not route, and its
# route guides are set aside. Neither FIXED wires nor dont_touch keep the
# router off a net. With their rules on and their wires routable, the router
# read the clock wires against the rails as 149 spacing errors and routed
# clock nets again (run route-10).
set held_shapes 0
set held_patches 0
array set held_guides {}
foreach {net wire} $held {
  if { [$net getWire] != "NULL" } {
    error "ECO: clock net [$net getName] was given a new wire"
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      # Give every box a shape type other than NONE: the router extends the
      # ends of NONE boxes by half a width.
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] COREWIRE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr held_shapes
    }
  }

  # Copy the wire's patches as well. The path iterator skips the RECT patches
  # that the router adds for minimum area, and on the top of run route-16 a
  # signal was routed 0.17 um from one, a spacing error once the clock wire
  # came back. A patch is written as a path of its own: PATH, X, Y, RECT.
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) != 14 } {
      continue
    }
    set opcodes [lmap offset {3 2 1} { expr { [$wire getOpcode [expr { $index - $offset }]] & 0x1f } }]
    if { $opcodes != {0 4 5} } {
      error "ECO: clock net [$net getName] has a patch after opcodes $opcodes, not after a path's first point"
    }
    set layer [odb::dbTechLayer_getTechLayer [[ord::get_db] getTech] [$wire getData [expr { $index - 3 }]]]
    set x [$wire getData [expr { $index - 2 }]]
    set y [$wire getData [expr { $index - 1 }]]
    lassign [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }] left bottom right top
    odb::dbSBox_create $special $layer [expr { $x + $left }] [expr { $y + $bottom }] \
      [expr { $x + $right }] [expr { $y + $top }] COREWIRE
    incr held_shapes
    incr held_patches
  }

  set held_guides([$net getName]) {}
  foreach guide [$net getGuides] {
    lappend held_guides([$net getName]) [list [$guide getLayer] [$guide getViaLayer] \
      [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  # Clear the clock pins' preferred access points too. The router computes
  # pin access again and frees the old points, but the pins of a special net
  # kept pointing at them, and writing them back ended in a double free. The
  # next router run gives these pins new points.
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }

  # Mark the net as supply while it is held: the router blocks the grid only
  # under the special wires of supply nets, and merely prices the others, so
  # that it routed signal nets across the held clock wires.
  $net setSigType POWER
  $net setSpecial
}
puts "ECO: [expr { [llength $held] / 2 }] clock nets held with $held_shapes shapes, $held_patches of them patches, while routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets. On the top of run route-12 one net
# needed two rounds, and a third check found it clean.
set rounds 0
while { [check_antennas] && $rounds < 6 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Give the clock nets their own wires and guides back
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $net setSigType CLOCK
  $wire attach $net
  foreach guide [lreverse $held_guides([$net getName])] {
    lassign $guide layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Check the whole level, clock nets included
if { [check_antennas] } {
  error "ECO: antenna violations remain after $rounds rounds of repair"
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
if { [detailed_route_num_drvs] > 0 } {
  error "ECO: detailed routing left [detailed_route_num_drvs] violations"
}

# Fill again and keep the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

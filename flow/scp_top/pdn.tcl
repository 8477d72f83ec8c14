# Top power grid

# Connect cell, SRAM and lane supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lanes, west to east
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "scp_lane" } {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap lane [lsort -integer -index 0 $lanes] { lindex $lane 1 }]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set lane0 [[lindex $lanes 0] getBBox]
set lane1 [[lindex $lanes 1] getBBox]

# Space the TopMetal1 straps at a whole fraction of the lane pitch (about
# 50 um, on the manufacturing grid), so that every channel gets a VSS strap
# 10 um west of its middle and a VDD strap 10 um east. Over the lanes, whose
# view blocks TopMetal1, the straps are left out. Offsets count from the core
# edge to the first (VSS) strap's centre line.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set lane_pitch [expr { [$lane1 xMin] - [$lane0 xMin] }]
set tm1_pitch ""
foreach count {16 15 17 14 18 13 19 12 20} {
  if { $lane_pitch % ($count * $grid) == 0 } {
    set tm1_pitch [ord::dbu_to_microns [expr { $lane_pitch / $count }]]
    break
  }
}
if { $tm1_pitch == "" } {
  utl::error FLW 925 "No TopMetal1 pitch near 50 um divides the lane pitch on the grid."
}
set channel_middle [ord::dbu_to_microns [expr { ([$lane0 xMax] + [$lane1 xMin]) / 2 }]]
set tm1_offset [expr { fmod($channel_middle - 10 - $core_x0, $tm1_pitch) }]

# Put a VSS and a VDD TopMetal2 strap over the port-buffer band under the
# lanes, whose rows have no other way up. TopMetal2 stays under 5 um wide,
# so the wide-line spacing rule does not apply.
set tm2_offset 2.0

# Build the core grid, with the TopMetal2 straps as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 17.0 -pitch $tm1_pitch \
  -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 3.0 -pitch 20.0 \
  -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the lanes' TopMetal1 supply pins to the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells scp_lane -halo {0 0} \
  -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the tables' Metal4 supply pins with Metal5 straps
define_pdn_grid -name tables -macro -default -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

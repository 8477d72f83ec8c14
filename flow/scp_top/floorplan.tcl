# Top floorplan

source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set row 3.78
set site 0.48

# Place the lanes in a row over the port-buffer band, lane 0 at the west
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "scp_lane" } {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set lane_width [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getMaster] getHeight]]
set channel 30.24
set used [expr { [llength $lanes] * $lane_width + ([llength $lanes] - 1) * $channel }]
set x [snap [expr { ($core_x0 + $core_x1 - $used) / 2 }] $site]
set y [expr { $core_y0 + 4 * $row }]
foreach name $lanes {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr { $x + $lane_width + $channel }]
}
set strip_y0 [expr { $y + $lane_height }]

# Place the coefficient tables side by side at the centre of the north edge,
# pins facing south, close enough that no row is left between them
set centre [snap [expr { $die_x1 / 2 }] $site]
set table0 [find_macro *u_coef_table0*]
set table1 [find_macro *u_coef_table1*]
set table_width [ord::dbu_to_microns [[$table0 getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table0 getMaster] getHeight]]
set table_y [snap [expr { $core_y1 - $table_height }] $row]
set gap [lindex $::env(MACRO_PLACE_HALO) 0]
place_macro -macro_name [$table0 getName] -orientation R0 \
  -location [list [snap [expr { $centre - $gap - $table_width }] $site] $table_y]
place_macro -macro_name [$table1 getName] -orientation R0 \
  -location [list [snap [expr { $centre + $gap }] $site] $table_y]
$table0 setPlacementStatus FIRM
$table1 setPlacementStatus FIRM
set table1_east [ord::dbu_to_microns [[$table1 getBBox] xMax]]

# Put the converter ports directly below the lane pins that they feed or come from
foreach group {adc_sample* dac_code*} {
  set names {}
  set xs {}
  foreach name [port_bits $group] {
    set lane_pin ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if { [[$iterm getInst] getName] in $lanes } {
        set lane_pin $iterm
      }
    }
    if { $lane_pin == "" } {
      utl::error FLW 921 "Port $name reaches no lane pin."
    }
    lappend names $name
    set box [$lane_pin getBBox]
    lappend xs [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
  place_edge_pins $names south $xs Metal4
}

# Put clock and reset at the south end of the middle channel
set middle [ord::dbu_to_microns [[[$block findInst [lindex $lanes 1]] getBBox] xMax]]
set channel_centre [snap [expr { $middle + $channel / 2 }] $site]
place_edge_pins {core_clk core_rst_n} south \
  [list [expr { $channel_centre - 2 * $site }] [expr { $channel_centre + 2 * $site }]] Metal4

# Put the turn marker on the west edge at the height of the strip
set strip_middle [snap [expr { ($strip_y0 + $table_y) / 2 }] 0.42]
place_side_pins turn_marker west [list $strip_middle] Metal3

# Put the register ring on the north edge, east of the tables
set ring {}
foreach group {ring_clk ring_rst_n ring_in_frame ring_in_data* ring_out_frame ring_out_data*} {
  lappend ring {*}[port_bits $group]
}
place_edge_pins $ring north [spread [llength $ring] [expr { $table1_east + 20 }] [expr { $core_x1 - 20 }] $site] Metal4

# Put the scan and test ports on the east edge, within the strip
set test {}
foreach group {scan_en test_mode scan_in* scan_out*} {
  lappend test {*}[port_bits $group]
}
place_side_pins $test east [spread [llength $test] [expr { $strip_y0 + 10 }] [expr { $core_y1 - 10 }] 0.42] Metal3

# Stop on a port without a planned place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 922 "Port [$bterm getName] has no planned place."
  }
}

source $::env(FLOW_COMMON)/scan.tcl

# Lane floorplan

source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set row 3.78
set site 0.48

# Place the delay store at the south-west, pins facing south over the converter band
set delay [find_macro *u_delay*]
set delay_y [snap [expr { $core_y0 + 40 }] $row]
place_macro -macro_name [$delay getName] -location [list $core_x0 $delay_y] -orientation R0
set delay_top [ord::dbu_to_microns [[$delay getBBox] yMax]]
set delay_east [ord::dbu_to_microns [[$delay getBBox] xMax]]

# Place the history store above it, pins facing north toward its capture register.
# The two stores stand one keep-out apart, since the facing edges have no pins.
set history [find_macro *u_history*]
set history_y [snap [expr { $delay_top + $halo_y + $row }] $row]
place_macro -macro_name [$history getName] -location [list $core_x0 $history_y] -orientation MX

# Fix both stores
foreach macro [list $delay $history] {
  $macro setPlacementStatus FIRM
}

# Put the DAC code under the delay store's read-data pins
set read_x {}
foreach iterm [$delay getITerms] {
  if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
    lappend read_x [ord::dbu_to_microns [[$iterm getBBox] xMin]]
  }
}
set read_x [lsort -real $read_x]
set dac [port_bits dac_code*]
place_edge_pins $dac south [spread [llength $dac] [lindex $read_x 0] [lindex $read_x end] $site] Metal4

# Put the ADC sample just east of the delay store
set adc [port_bits adc_sample*]
set adc_x0 [expr { $delay_east + $halo_x }]
place_edge_pins $adc south [spread [llength $adc] $adc_x0 [expr { $adc_x0 + 60 }] $site] Metal4

# Put clock and reset at the centre of the north edge
set centre [snap [expr { $die_x1 / 2 }] $site]
place_edge_pins {core_clk rst_n} north [list [expr { $centre - 2 * $site }] [expr { $centre + 2 * $site }]] Metal4

# Put the exchange outputs and history words west of the centre, the rest east of it
set west {}
foreach group {history_out* history_in* difference_out*} {
  lappend west {*}[port_bits $group]
}
set east {}
foreach group {difference_in* coef_word* ctrl_* lane_id* scan_en test_mode scan_in* scan_out*} {
  lappend east {*}[port_bits $group]
}

# Put any port not planned above at the east end of the north edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] != "NONE" } {
    continue
  }
  if { $name ni $west && $name ni $east } {
    utl::warn FLW 903 "Port $name has no planned place, put at the north-east."
    lappend east $name
  }
}
place_edge_pins $west north [spread [llength $west] [expr { $core_x0 + 10 }] [expr { $centre - 10 }] $site] Metal4
place_edge_pins $east north [spread [llength $east] [expr { $centre + 10 }] [expr { $core_x1 - 10 }] $site] Metal4

source $::env(FLOW_COMMON)/scan.tcl

# Top outline

# Size the die from the lane: four lanes in a row 30 um apart over a 15 um
# band of port buffers, with the top's logic in a strip across the north.
# The lanes stand one keep-out (on the site grid) from the core's east and west edges.
# The strip takes up what a 2:1 outline leaves, and must hold a table and its bus band.
set lane [[ord::get_db] findMaster scp_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set channel 30.24
set band 15.12
set margin_x 7.68
set margin_y 7.56
set side 2.40
set site 0.48
set row 3.78

set width [expr { 4 * $lane_width + 3 * $channel + 2 * ($margin_x + $side) }]
set width [expr { ceil($width / $site) * $site }]
set height [expr { round($width / 2 / $row) * $row }]
set strip [expr { $height - 2 * $margin_y - $band - $lane_height }]
if { $strip < 230 } {
  utl::error FLW 920 [format "The strip would be %.1f um, short of a table and its bus band." $strip]
}
puts [format "Top outline %.2f x %.2f um, strip %.1f um" $width $height $strip]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $width - $margin_x }] [expr { $height - $margin_y }]]

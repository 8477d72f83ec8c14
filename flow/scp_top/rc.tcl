# Top wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Double the wires' capacitance
# The platform's values fit blocks with sparse wiring. In the top's bus band,
# where hundreds of long wires run side by side, the extracted capacitance of
# the broadcast and exchange nets was 3 to 4 times the placement estimate, and
# 1.4 times on average over the top's register outputs (run route-03). With
# the repair's capacitance margin of 20%, doubling covers 2.5 times.
foreach {layer capacitance} {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05} {
  set_layer_rc -layer $layer -capacitance [expr { 2.0 * $capacitance }]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr { 2.0 * 1.73072E-04 }]

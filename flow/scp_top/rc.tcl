# Top wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Match the wires' capacitance to extraction
# The platform's values suit small blocks. Fitted per layer against the routed
# top's slow-corner extraction (run route-04, 967 nets longer than 300 um),
# Metal5 carries 2.8 times the platform's capacitance a micron and Metal3 1.3
# times, while Metal2 and Metal4 agree within 6%. The bus band's long nets run
# on Metal3 and Metal5 over the lanes, so the repair saw them at half their
# load. The fast corner takes the extraction's scale of 0.88 in place of 1.12.
# The platform's resistance stays, since it lies above extraction on every
# layer, which keeps the slew repair on the safe side.
set wire_rc {
  Metal2 2.53519E-03 1.60E-04
  Metal3 1.54329E-03 2.40E-04
  Metal4 6.31424E-04 1.59E-04
  Metal5 6.84051E-04 2.37E-04
}
foreach {layer resistance capacitance} $wire_rc {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
  set_layer_rc -corner fast -layer $layer -resistance $resistance \
    -capacitance [expr { $capacitance * 0.88 / 1.12 }]
}

# Estimate unrouted signal wires with the routed mix of layers
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.19E-04
set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance [expr { 2.19E-04 * 0.88 / 1.12 }]

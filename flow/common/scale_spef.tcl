# Corner scaling of extracted parasitics

# Copy a SPEF with its capacitance unit scaled, as sign-off scales the
# extraction at each corner: 1.12 at the slow corner, 1 at the typical one and
# 0.88 at the fast one
proc scale_spef { input_file output_file corner } {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set input [open $input_file]
  set output [open $output_file w]
  set scaled 0
  while { [gets $input line] >= 0 } {
    if { !$scaled && $line == "*C_UNIT 1 PF" } {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if { !$scaled } {
    error "$input_file has no *C_UNIT 1 PF line to scale"
  }
}

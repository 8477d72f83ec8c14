# Pin and macro placement helpers

# Return the bits of a port group, lowest bit first
proc port_bits { pattern } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Return the one macro whose instance name matches a pattern
proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Round a coordinate in um down to a grid
proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# Place pins on the north or south edge at the given x positions (um)
proc place_edge_pins { names edge xs layer } {
  set die [[ord::get_db_block] getDieArea]
  if { $edge == "north" } {
    set y [ord::dbu_to_microns [$die yMax]]
  } else {
    set y [ord::dbu_to_microns [$die yMin]]
  }
  foreach name $names x $xs {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.21 0.84} -force_to_die_boundary
  }
}

# Place pins on the east or west edge at the given y positions (um)
proc place_side_pins { names edge ys layer } {
  set die [[ord::get_db_block] getDieArea]
  if { $edge == "east" } {
    set x [ord::dbu_to_microns [$die xMax]]
  } else {
    set x [ord::dbu_to_microns [$die xMin]]
  }
  foreach name $names y $ys {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.84 0.21} -force_to_die_boundary
  }
}

# Return count positions spread evenly over [x0, x1], on a track pitch
proc spread { count x0 x1 pitch } {
  if { $count == 0 } {
    return {}
  }
  set step [expr { ($x1 - $x0) / $count }]
  if { $step < $pitch } {
    utl::error FLW 902 "$count pins do not fit between $x0 and $x1 um."
  }
  set positions {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend positions [snap [expr { $x0 + ($i + 0.5) * $step }] $pitch]
  }
  return $positions
}

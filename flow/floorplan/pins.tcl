# Pins spread evenly along one edge, in the order given
proc place_edge_pins {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  switch $side {
    west  { set x [expr {[$die xMin] / double($dbu)}] }
    east  { set x [expr {[$die xMax] / double($dbu)}] }
    south { set y [expr {[$die yMin] / double($dbu)}] }
    north { set y [expr {[$die yMax] / double($dbu)}] }
  }
  if {$side eq "west" || $side eq "east"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$side eq "west" || $side eq "east"} {
      set y $position
    } else {
      set x $position
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Bit names of a bus port, lowest bit first
proc bus_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Bump feed points of the top for signoff's IR check, from the built grid
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bumps
# Each rail has a bump every 50 um in both directions, and the two rails are
# offset by half that, so that a bump of the other rail sits in the middle of
# every square. A bump's pad is 16 um wide and feeds every M9 strap of its net
# under it along the pad's whole height: a point every 2 um on each strap.
# Fed at one point a strap instead, the current crowds into 1.6 um of strap
# under each pad, which no pad does.
set pitch 50.0
set pad 16.0
set keepout [lindex [$block getObstructions] 0]
set blocked [$keepout getBBox]
set sources [dict create VDD {} VSS {}]
foreach {net offset} {VDD 20.0 VSS 45.0} {
  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend wires $box
      }
    }
  }
  for {set y $offset} {$y + $pad / 2 < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x + $pad / 2 < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
      set left [expr {round(($x - $pad / 2) * $dbu)}]
      set right [expr {round(($x + $pad / 2) * $dbu)}]
      set height [expr {round($y * $dbu)}]
      if {$right > [$blocked xMin] && $left < [$blocked xMax] && $height - $pad / 2 * $dbu < [$blocked yMax]} {
        continue
      }
      foreach box $wires {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$center >= $left && $center <= $right && [$box yMin] <= $height && [$box yMax] >= $height} {
          for {set step -4} {$step <= 4} {incr step} {
            set point [expr {$y + 2.0 * $step}]
            set point_dbu [expr {round($point * $dbu)}]
            if {$point_dbu >= [$box yMin] && $point_dbu <= [$box yMax]} {
              dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$center / double($dbu)}] $point]
            }
          }
        }
      }
    }
  }
}

set handle [open $::env(RESULT) w]
puts $handle "# Supply feed points of pimc_top (layer, x, y in um): the M9 straps under each bump pad."
puts $handle "# Written by flow/pdn/power_sources.tcl from the top's grid."
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  puts $handle "  [join [dict get $sources $net] ",\n  "],"
  puts $handle "\]"
}
close $handle
puts "power sources: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS points"

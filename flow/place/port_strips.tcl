# Port registers of the top, pre-placed in the west and east edge strips

# The transmit input registers and the cleaned-stream output registers (with
# any gate between such a flop and its pin) are set beside their pin and held
# FIRM through global placement, and detailed placement legalizes them later.
# Exclusive fences were tried first, but global placement diverged on them
# (GPL-0304). This runs after the scan swap, which rebuilds every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round(1.512 * $dbu)}]

foreach {side prefix} {west tx_ east clean_} {
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}* [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    set y [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$y yMin] + [$y yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$side eq "west" && [$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend cells [list $inst $y 0]
      }
      if {$side eq "east" && [$iterm isOutputSignal]} {
        lappend cells [list $inst $y 0]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
              lappend cells [list [$source getInst] $y 1]
            }
          }
        }
      }
    }
  }

  # Four columns a strip, the flop further in than its output gate
  set index 0
  foreach cell $cells {
    lassign $cell inst y depth
    set column [expr {$index % 4}]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + round(0.5 * $dbu) + $column * $step}]
    } else {
      set x [expr {[$core xMax] - round(2.0 * $dbu) - ($column + 2 * $depth) * $step}]
    }
    $inst setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "Port strip $side: [llength $cells] cells"
}

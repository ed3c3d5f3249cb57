# Clock slew ECO on the routed database, in sessions
# Sign-off holds every clock pin to 60 ps of slew at TT, a corner that the
# flow's repair never reads. CLOCK_ECO_STEP=check extracts the routed database,
# times it at TT alone and lists the clock pins over CLOCK_SLEW_TARGET_PS in
# 6_eco_clock_pins.txt; with none it copies the database unchanged. Then
# CLOCK_ECO_STEP=repair reads the database afresh and moves the loads near
# each listed pin to a second buffer of the leaf's own kind on the leaf's
# parent net, so their latency stays that of a sibling leaf, routes the
# changed nets again globally and every net in detail
# (flow/route/reroute.tcl). The repair runs in a session without
# extraction, which drops the router's patches from the database.
# CLOCK_ECO_STEP=report times the result again for the log. The timing ECO
# that follows repairs any hold this moves.
set_thread_count $::env(THREADS)
suppress_msg 1212

# TT corner
foreach lib $::env(LIB_TT_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/route/reroute.tcl

set target_ps $::env(CLOCK_SLEW_TARGET_PS)
# Loads this close to one over the target move with it, since they share its
# branch of the leaf's wire.
set neighbour_um 5.0
set spef $::env(REPORT_DIR)/6_eco_clock.spef

proc pin_slew_ps {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "clock eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Clock sinks: the pins of registers, clock gates and macros, which are the
# pins that sign-off's clock slew check counts. The tree's own buffer inputs
# are left to the tree stage: at the top some of its inputs reach 140 ps at
# TT while every sink stays under the limit.
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

# Leaf nets with their loads over the target
proc leaves_over {target_ps} {
  global block dbu
  set leaves {}
  set worst 0.0
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_sink $iterm]} {
        continue
      }
      set slew [pin_slew_ps $iterm]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target_ps} {
        lappend over $iterm
      }
    }
    if {[llength $over]} {
      incr pins [llength $over]
      lappend leaves [list $net $over]
    }
  }
  return [list $leaves $pins $worst]
}

proc time_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set pin_list $::env(REPORT_DIR)/6_eco_clock_pins.txt
set step $::env(CLOCK_ECO_STEP)

if {$step in {check report}} {
  time_extraction $spef
  lassign [leaves_over $target_ps] leaves pins worst
  set figures [format "worst clock pin slew %.1f ps at TT, %d pins on %d nets over %.0f ps" \
    $worst $pins [llength $leaves] $target_ps]
  if {$step eq "report"} {
    puts "clock eco: after repair, $figures"
    exit 0
  }
  set file [open $pin_list w]
  foreach leaf $leaves {
    lassign $leaf net over
    puts $file [list [$net getName] [lmap iterm $over {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  close $file
  end_check "clock eco" $pins $figures
}
if {$step ne "repair"} {
  error "CLOCK_ECO_STEP must be check, repair or report"
}

# Leaves and pins of the check
set leaves {}
set file [open $pin_list]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line net_name pins
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock eco: net $net_name of the check is not in the database"
  }
  set over {}
  foreach pin $pins {
    lassign $pin inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      error "clock eco: pin $inst_name/$term_name of the check is not in the database"
    }
    lappend over [$inst findITerm $term_name]
  }
  lappend leaves [list $net $over]
}
close $file
if {![llength $leaves]} {
  error "clock eco: the check listed no pin to repair"
}

start_incremental_global_route

# Far loads of each leaf to a sibling buffer
set changed [dict create]
set moved_cells {}
foreach leaf $leaves {
  lassign $leaf net over
  set driver [$net getFirstOutput]
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL" || [[$leaf_buffer getMaster] findMTerm Y] eq "NULL"} {
    error "clock eco: [$net getName] is not driven by a buffer with pins A and Y"
  }
  set far_points [lmap iterm $over {lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}}]
  set moving {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    foreach point $far_points {
      lassign $point far_x far_y
      if {abs($x - $far_x) + abs($y - $far_y) <= $neighbour_um} {
        lappend moving [list $iterm $x $y]
        break
      }
    }
  }
  set name "[$leaf_buffer getName]_slew"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set split_net [odb::dbNet_create $block "[$net getName]_slew"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $split_net
  set sum_x 0.0
  set sum_y 0.0
  foreach load $moving {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $split_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {round($sum_x / [llength $moving] * $dbu)}] [expr {round($sum_y / [llength $moving] * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend moved_cells $buffer
  foreach changed_net [list $net $split_net $parent] {
    dict set changed [$changed_net getName] $changed_net
  }
  puts [format "clock eco: %s: %d pins over the target, %d loads moved to %s" \
    [$net getName] [llength $over] [llength $moving] $name]
}

# Only the new buffers move in legalization.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

puts "clock eco: [dict size $changed] nets changed"
route_after_edits eco_clock
write_db $::env(RESULT)

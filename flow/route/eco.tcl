# Timing ECO on the routed database, in two sessions
# ECO_STEP=check extracts the routed database and times it at SS and FF.
# With no negative slack and no pin over its slew or capacitance limit it
# copies the database unchanged and the stage ends. Otherwise ECO_STEP=repair
# reads the routed database afresh with that extraction, repair_design
# mends slew and capacitance (the first routed top had 7 pins over the slew
# limit, on wires that came out longer than their estimate:
# runs/signoff_top_r2.rst), repair_timing sizes and buffers, the changed cells are
# legalized with every other cell held, global routing runs incrementally
# and every net is routed again in detail (flow/route/reroute.tcl;
# extraction as in flow/route/extraction.tcl).
source flow/cts/setup.tcl
set block [ord::get_db_block]
# The stage repairs only what sign-off would fail: a negative slack. Repair
# then aims 3 ps beyond zero.
set margin_ps 3
set spef $::env(REPORT_DIR)/6_eco_before.spef

# Pins over Liberty's slew or capacitance limit, counted at each corner
# alone as sign-off counts them (its electrical check reads each corner in a
# session of its own), and listed in the log. Returns the number of pins
# over the limit at SS and FF together.
proc limit_violations {kind} {
  set total 0
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -scenes $corner -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[string match "*VIOLATED*" $line]} {
        lappend pins [lindex $line 0]
      }
    }
    set count [llength $pins]
    set listed [lrange $pins 0 19]
    puts [format "eco check: %s at %s: %d pins over the limit%s" $kind $corner $count \
      [expr {$count ? ": [join $listed {, }][expr {$count > 20 ? {, ...} : {}}]" : ""}]]
    incr total $count
  }
  # The timer's own count covers both corners: a report that lists nothing
  # while the timer counts pins over the limit is not read as a pass.
  if {!$total && [sta::${kind}_violation_count]} {
    error "eco check: $kind: the timer counts pins over the limit that the report does not list"
  }
  return $total
}

source flow/route/extraction.tcl
source flow/route/reroute.tcl

if {$::env(ECO_STEP) eq "check"} {
  extract_and_read $spef
  report_stage routed
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  set slew [limit_violations max_slew]
  set capacitance [limit_violations max_capacitance]
  set figures [format "setup %.1f ps, hold %.1f ps, %d pins over slew, %d over capacitance" \
    $setup $hold $slew $capacitance]
  if {$setup >= 0 && $hold >= 0 && !$slew && !$capacitance} {
    puts "eco: nothing to repair ($figures)"
    file copy -force $::env(DATABASE) $::env(RESULT)
  } else {
    puts "eco: repairing ($figures, margin $margin_ps ps)"
  }
  exit 0
}
if {$::env(ECO_STEP) ne "repair"} {
  error "ECO_STEP must be check or repair"
}
read_extraction $spef

# Cells as they are before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# repair_design judges slew and capacitance on its own estimate, not on the
# extraction that the check reads: in route_top_r3 it found 2 of the 12 pins
# that the check counted, all within 1.1% of the limit. A margin of 10% on
# both covers that difference.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin $margin_ps -hold_margin $margin_ps -repair_tns 100

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved, and cells removed, for the log
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [dict size $changed] nets changed, $removed cells removed"
route_after_edits eco
write_db $::env(RESULT)

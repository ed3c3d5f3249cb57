# Timing repair of the patched top on its extraction
# Only the patch's own cells and the buffers that repair adds may change:
# every cell of the start is held at its size and place, so that the
# sign-off's placement comparison with the start stays exact. With nothing
# to repair the database is copied unchanged.
source flow/cts/setup.tcl
set block [ord::get_db_block]
set margin_ps 3
set spef $::env(REPORT_DIR)/6_eco_before.spef

proc over_limit {kind} {
  set total 0
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -scenes $corner -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set count [llength [lsearch -all $text "*VIOLATED*"]]
    puts "eco check: $kind at $corner: $count pins over the limit"
    incr total $count
  }
  if {!$total && [sta::${kind}_violation_count]} {
    error "eco check: $kind: the timer counts pins over the limit that the report does not list"
  }
  return $total
}

proc figures {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  return [list $setup $hold [over_limit max_slew] [over_limit max_capacitance]]
}

# Extraction at both corners; the constraints are read again on it, since
# the port budgets' reference register is chosen when they are read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach pass {1 2} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  if {$pass == 1} {
    read_constraints
  }
}
report_stage patched
lassign [figures] setup hold slew capacitance
set summary [format "setup %.1f ps, hold %.1f ps, %d pins over slew, %d over capacitance" $setup $hold $slew $capacitance]
if {$setup >= 0 && $hold >= 0 && !$slew && !$capacitance} {
  puts "eco: nothing to repair ($summary)"
  file copy -force $::env(DATABASE) $::env(RESULT)
  exit 0
}
puts "eco: repairing ($summary, margin $margin_ps ps)"

# Start cells are held in place and size. Marked dont_touch, they keep
# their size while the patch's cells are sized for setup and slew; the
# resizer then refuses a buffer in front of their pins, so for the hold
# buffers they are firm instead, which the resizer neither sizes nor moves.
# test_mode's case is lifted for slew, since sign-off counts its branch to
# the FIFOs' synchronizer.
set start [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start $name [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![string match *eco_* [lindex [split $name /] end]] && ![string match u_fifo_reset.* $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "eco: repair_design stopped: $message"
}
read_constraints
if {[catch {repair_timing -setup -setup_margin $margin_ps -repair_tns 100 -skip_buffering -skip_gate_cloning} message]} {
  puts "eco: setup repair stopped: $message"
}
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus FIRM
}
if {[catch {repair_timing -hold -hold_margin $margin_ps} message]} {
  puts "eco: hold repair stopped: $message"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_eco_congestion.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route \
  -output_drc $::env(REPORT_DIR)/6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/6_eco_antennas.rpt
write_db $::env(RESULT)

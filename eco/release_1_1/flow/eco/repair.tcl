# Timing repair of the patched top on its extraction
# Setup is repaired by sizing on the routed database's own extraction
# (flow/eco/size.tcl): the patch's cells and the buffers that the patch
# stage added take any size of their family, start cells only a variant of
# their own width, so that every start cell keeps its place. The patch's
# cells are then legalized with every start cell locked, and the nets whose
# cells moved or whose pins changed shape are routed again. Hold, slew and
# capacitance are judged after sizing: a miss stops the stage, since the
# resizer's own repair refuses buffers before held start cells. Hold read
# one corner and one mode a session, as sign-off reads it, comes from
# flow/eco/hold_check.tcl: an endpoint under zero there (under the port
# allowance on a path from an input port) gets delay buffers at its pin,
# after sizing, until every corner reaches its target. With
# nothing to repair the database is copied unchanged.
source flow/cts/setup.tcl
source flow/eco/size.tcl
source flow/eco/route.tcl
set block [ord::get_db_block]
set margin_ps 15
set spef $::env(REPORT_DIR)/6_eco_before.spef
# Hold: endpoints that sign-off's reading puts under zero are taken to
# 10 ps, which covers the difference between this extraction and
# sign-off's own (flat timing read the miss of attempt 8 2.4 ps better than
# sign-off at SS). The delay buffer is the slower threshold's BUFx2.
set hold_margin_ps 10
set hold_buffers_most 6
# A path from an input of the core interface (tx_tdata, tx_tvalid, sysref)
# counts from the register nearest core_clk's mean arrival. Sign-off
# counts the partitions' registers into that mean, which these sessions,
# with the partitions' timing views, cannot: flat timing's reference is a
# partition register (runs/eco_r1.rst, attempt 8). On attempt
# 8's patch, sign-off read the transmit valid path 11.1 ps (SS), 14.1 ps
# (TT) and 11.3 ps (FF) worse than this stage's sessions did
# (runs/eco_r1.rst, attempt 9). Such endpoints are repaired from under
# this allowance, and to the margin above it.
set hold_port_allowance_ps 15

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

proc worst_hold_endpoints {label} {
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1] {
    puts [format "eco hold %s: %s %.1f ps at ff in this session" $label [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end slack]]]
  }
}

proc summary {setup hold slew capacitance} {
  return [format "setup %.1f ps, hold %.1f ps, %d pins over slew, %d over capacitance" $setup $hold $slew $capacitance]
}

# The hold lists of flow/eco/hold_check.tcl, one for each corner and mode.
# Returns {endpoint {corner slack ... target ps}} with the least slack over
# the modes for each endpoint under its floor at some corner: zero, or the
# port allowance where a worst path starts at an input port. The target is
# the margin, with the allowance added for those. A corner where the
# endpoint is not listed counts with the list's threshold, which its slack
# is at least. A file or a line that does not read as the lists are written
# stops the stage.
proc read_hold_lists {files threshold margin allowance} {
  set slacks [dict create]
  set ports [dict create]
  set seen {}
  foreach file $files {
    set handle [open $file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    if {![regexp {^# corner (SS|TT|FF) mode (func|shift) setup \S+ hold \S+ reference \S+$} [lindex $lines 0] -> corner mode]} {
      error "eco hold: $file does not start with the hold check's header"
    }
    lappend seen $corner/$mode
    foreach line [lrange $lines 1 end] {
      if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)( port)?$} $line -> endpoint slack port]} {
        error "eco hold: $file: line not read: $line"
      }
      if {$port ne ""} {
        dict set ports $endpoint 1
      }
      if {![dict exists $slacks $endpoint $corner] || $slack < [dict get $slacks $endpoint $corner]} {
        dict set slacks $endpoint $corner $slack
      }
    }
  }
  foreach corner {SS TT FF} {
    foreach mode {func shift} {
      if {"$corner/$mode" ni $seen} {
        error "eco hold: no hold list for $corner $mode"
      }
    }
  }
  set under [dict create]
  dict for {endpoint corners} $slacks {
    set floor [expr {[dict exists $ports $endpoint] ? $allowance : 0}]
    set least [tcl::mathfunc::min {*}[dict values $corners]]
    if {$least >= $floor} {
      continue
    }
    foreach corner {SS TT FF} {
      if {![dict exists $corners $corner]} {
        dict set corners $corner $threshold
      }
    }
    dict set corners target [expr {$margin + $floor}]
    dict set under $endpoint $corners
  }
  return $under
}

# Hold slack of one endpoint pin at a scene of this session
proc endpoint_hold {name scene} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco hold: endpoint $name is not one pin of a cell"
  }
  set ends [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "eco hold: no hold path to $name at $scene"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Sign-off's slack at each corner, estimated from its reading at the patch
# and the change that this session reads since: SS moves with the ss scene,
# TT and FF with the ff scene (a delay buffer is slower at TT than at FF, so
# TT's estimate is low).
proc hold_estimates {endpoint corners at_patch} {
  set estimates {}
  foreach corner {SS TT FF} {
    set scene [expr {$corner eq "SS" ? "ss" : "ff"}]
    lappend estimates [expr {[dict get $corners $corner] + [endpoint_hold $endpoint $scene] - [dict get $at_patch $scene]}]
  }
  return $estimates
}

# The stage runs in two sessions. ECO_STEP=extract extracts the patched
# database and writes the SPEF. ECO_STEP=repair reads the database afresh
# with that SPEF: extraction drops the router's patches from the database in
# its session (flow/route/eco.tcl), and a detailed route after it in the
# same session met over a million violations and crashed (runs/eco_r1.rst,
# attempts 6 and 7).
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit 0
}
if {$::env(ECO_STEP) ne "repair"} {
  error "ECO_STEP must be extract or repair"
}
set hold_buffer $::env(HOLD_BUFFER)

# Extraction at both corners; the constraints are read again on it, since
# the port budgets' reference register is chosen when they are read.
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
# Hold in this session, with SS and FF loaded together, is only a guard:
# it takes core_clk's port reference register at both corners at once and
# so reads some paths a few ps off sign-off's one corner a session
# (attempt 10 read -0.5 ps here where every one-corner list was at least
# +3.5 ps). The lists decide the repair; here hold may not get worse than
# it was at the patch.
set hold_floor [expr {min(0.0, $hold)}]
worst_hold_endpoints patched
if {$::env(HOLD_LIST_PS) < $hold_margin_ps + $hold_port_allowance_ps} {
  error "eco hold: the lists must reach the port target, [expr {$hold_margin_ps + $hold_port_allowance_ps}] ps"
}
set hold_under [read_hold_lists $::env(HOLD_LISTS) $::env(HOLD_LIST_PS) $hold_margin_ps $hold_port_allowance_ps]
set hold_at_patch [dict create]
dict for {endpoint corners} $hold_under {
  foreach scene {ss ff} {
    dict set hold_at_patch $endpoint $scene [endpoint_hold $endpoint $scene]
  }
  puts [format "eco hold: %s at SS %.1f, TT %.1f, FF %.1f ps a corner a session, target %.0f ps; %.1f and %.1f ps at ss and ff here" \
    $endpoint [dict get $corners SS] [dict get $corners TT] [dict get $corners FF] [dict get $corners target] \
    [dict get $hold_at_patch $endpoint ss] [dict get $hold_at_patch $endpoint ff]]
}
puts "eco hold: [dict size $hold_under] endpoints to repair"
if {$setup >= 0 && $hold >= 0 && !$slew && !$capacitance && ![dict size $hold_under]} {
  puts "eco: nothing to repair ([summary $setup $hold $slew $capacitance])"
  file copy -force $::env(DATABASE) $::env(RESULT)
  exit 0
}
puts "eco: repairing ([summary $setup $hold $slew $capacitance], margin $margin_ps ps)"

# Start cells and the patch's cells
set start_names [dict create]
set handle [open $::env(START_CELLS)]
foreach name [split [read -nonewline $handle] \n] {
  dict set start_names $name 1
}
close $handle
set patch [dict create]
set start [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} {
    dict set start $name [list [$inst getLocation] [[$inst getMaster] getName]]
  } elseif {![[$inst getMaster] isFiller]} {
    dict set patch $name 1
  }
}
puts "eco: [dict size $patch] cells of the patch, [dict size $start] start cells"

# Sizing runs with global routing idle: each trial swap would otherwise mark
# its nets for new guides while their wires stay, and thousands of such nets
# broke the detailed route of an earlier run. Variants with the pins of the
# cell they replace keep their wires and need no routing.
set resized [eco_size::repair $patch $margin_ps 30 80]

# Shift mode. test_mode selects the raw core reset in the FIFOs'
# synchronizer, whose output gates the FIFO pointers and counts, so
# core_rst_n reaches the FIFO logic under its one-period bound. The flow's
# mode holds test_mode at 0, so the cells are sized again under the shift
# mode's constraints, with the same rules, and the flow's are read back.
proc read_mode {mode} {
  if {$mode eq "flow"} {
    unset_case_analysis [get_ports scan_en]
    read_constraints
  } else {
    set ::env(SIGNOFF_MODE) $mode
    uplevel #0 {source $::env(SDC)}
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef
  }
}
read_mode shift
set shift_before [lindex [eco_size::figures] 0]
set shift_resized [eco_size::repair $patch $margin_ps 30 80]
set shift_after [lindex [eco_size::figures] 0]
puts [format "eco shift: setup %.1f ps before sizing, %.1f ps after, %d cells resized" \
  $shift_before $shift_after [dict size $shift_resized]]
dict for {name masters} $shift_resized {
  if {[dict exists $resized $name]} {
    dict set resized $name [list [lindex [dict get $resized $name] 0] [lindex $masters 1]]
  } else {
    dict set resized $name $masters
  }
}
read_mode flow
report_stage sized
lassign [figures] setup hold slew capacitance
set start_resized 0
dict for {name masters} $resized {
  if {[dict exists $start $name]} {
    incr start_resized
  }
}
puts "eco: [dict size $resized] cells resized, $start_resized of them start cells ([summary $setup $hold $slew $capacitance])"
if {$hold < $hold_floor || $slew || $capacitance} {
  worst_hold_endpoints sized
  error "eco: sizing leaves [summary $setup $hold $slew $capacitance]"
}

# Cells whose pins change shape go back to their first master, and take the
# final one again under incremental global routing, so that the only nets
# that get new guides are those whose wires are destroyed below.
set db [ord::get_db]
set reshaped [dict create]
dict for {name masters} $resized {
  lassign $masters before after
  if {![eco_size::same_pins [$db findMaster $before] [$db findMaster $after]]} {
    dict set reshaped $name $after
    replace_cell [get_cells $name] [lindex [get_lib_cells $before] 0]
  }
}
global_route -start_incremental
dict for {name after} $reshaped {
  replace_cell [get_cells $name] [lindex [get_lib_cells $after] 0]
}
puts "eco: [dict size $reshaped] resized cells change pin shapes, [expr {[dict size $resized] - [dict size $reshaped]}] keep them"

# Hold buffers at each endpoint to repair, one at a time at the endpoint's
# pin, until every corner's estimate reaches its target. The legalization below places them.
set hold_buffers {}
set dbu [$block getDbUnitsPerMicron]
dict for {endpoint corners} $hold_under {
  set pin [get_pins $endpoint]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "eco hold: endpoint $endpoint has no pin shape"
  }
  set location [list $x $y]
  set added 0
  while {1} {
    set estimates [hold_estimates $endpoint $corners [dict get $hold_at_patch $endpoint]]
    if {[tcl::mathfunc::min {*}$estimates] >= [dict get $corners target]} {
      break
    }
    if {$added >= $hold_buffers_most} {
      error [format "eco hold: %s still at SS %.1f, TT %.1f, FF %.1f ps after %d buffers" $endpoint {*}$estimates $added]
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    set driver {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        lappend driver [get_cells -of_objects $other]
      }
    }
    if {[llength $driver] != 1 || [[[sta::sta_to_db_inst $driver] getMaster] getName] ne $hold_buffer} {
      error "eco hold: the buffer inserted before $endpoint is not found"
    }
    lappend hold_buffers [[sta::sta_to_db_inst $driver] getName]
    incr added
  }
  puts [format "eco hold: %s: %d buffers, estimated at SS %.1f, TT %.1f, FF %.1f ps" $endpoint $added {*}$estimates]
}
puts "eco hold: [llength $hold_buffers] buffers at [dict size $hold_under] endpoints"
lassign [figures] setup hold slew capacitance
worst_hold_endpoints buffered
if {$setup < 0 || $hold < $hold_floor || $slew || $capacitance} {
  error "eco: the hold buffers leave [summary $setup $hold $slew $capacitance]"
}

# Legalization moves only the patch's cells.
set locked {}
set patch_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $patch [$inst getName]]} {
    dict set patch_places [$inst getName] [$inst getLocation]
  }
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} {
    error "eco: start cell $name moved in legalization"
  }
}

# Nets of cells that moved, or whose pins changed shape, lose their wires.
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set reroute [expr {[dict exists $reshaped $name] || $name in $hold_buffers}]
  if {[dict exists $patch $name] && [dict exists $patch_places $name] && [dict get $patch_places $name] ne [$inst getLocation]} {
    set reroute 1
    incr moved
  }
  if {!$reroute} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: $moved cells of the patch moved in legalization, [dict size $changed] nets rerouted"
eco_reroute eco [dict values $changed]
eco_detail_route eco

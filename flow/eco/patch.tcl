# Functional patch on the routed top: the netlist edits, placement of the new
# cells beside the cells they connect to, and incremental routing of the
# touched nets. Every start cell keeps its place.
source flow/cts/setup.tcl
set block [ord::get_db_block]

# Filler goes out so that the new cells find room. The final stage fills
# again.
remove_fillers
global_route -start_incremental

# Nets of the cells that the patch removes lose their wires, so they are
# taken before the cells go.
source $::env(EDITS)
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
foreach move $eco_moved {
  lassign $move name pin old_net new_net
  touch [$block findNet $old_net]
  touch [$block findNet $new_net]
}
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Nets left with no pin at all
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Placement
# A new cell starts at the mean of the placed cells on its nets. Cells
# whose nets reach only other new cells are placed in a second pass.
proc neighbours_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach pass {1 2} {
  foreach inst $eco_added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set place [neighbours_mean $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "patch: [$inst getName] has no placed neighbour"
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_moved] pins moved,\
  [dict size $touched] nets rerouted, $emptied nets emptied"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_patch_congestion.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route \
  -output_drc $::env(REPORT_DIR)/6_patch_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/6_patch_antennas.rpt

write_db $::env(RESULT)

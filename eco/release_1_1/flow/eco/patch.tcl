# Functional patch on the routed top: the netlist edits, placement of the new
# cells beside the cells they connect to, and incremental routing of the
# touched nets. Every start cell keeps its place.
source flow/cts/setup.tcl
source flow/eco/route.tcl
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
# A new cell goes to the median of the cells that it drives, so that it sits
# beside the FIFO registers it serves and a long input is buffered on the
# way in. A cell that drives only new cells takes the median of its nets of
# up to 12 pins, and one without such nets that of all its nets. Passes
# repeat until no cell moves, at most 12, so that a chain of new cells (the
# synchronizer, its test bypass and the inverter ahead of the gates it
# drives) settles beside the start cells at its end. With three passes the
# synchronizer of attempt 10 stayed where its first pass had put it, beside
# the core reset's other loads in the middle of the die, 250 um from the
# FIFOs.
proc neighbours_median {inst mode} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$mode eq "loads" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$mode eq "small" && [llength [$net getITerms]] > 12} {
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
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}
for {set pass 1} {$pass <= 12} {incr pass} {
  set moved 0
  foreach inst $eco_added {
    foreach mode {loads small all} {
      set place [neighbours_median $inst $mode]
      if {[llength $place]} {
        break
      }
    }
    if {[llength $place]} {
      if {[$inst getPlacementStatus] ne "PLACED" || [$inst getLocation] ne $place} {
        incr moved
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
  puts "patch: placement pass $pass moved $moved cells"
  if {!$moved} {
    break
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
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_moved] pins moved,\
  [dict size $touched] nets touched, $emptied nets emptied"
eco_reroute patch [lmap name [dict keys $touched] {$block findNet $name}]

# Slew, capacitance and timing of the touched nets, on their global routes
# A patch net can run far (the east valid bits' reset, test_mode's branch
# to the FIFOs' synchronizer), so it needs buffers before it is routed, and the patch's cells come out of synthesis at sizes chosen
# without wires. Every other net is held, so that repair only buffers the
# patch's nets and sizes cells on them. A dont_touch cell would refuse a
# buffer before its pin, and a firm one is still sized, so start cells that
# repair sizes get their own cells back afterwards.
set patch_cells [dict create]
foreach inst $eco_added {
  dict set patch_cells [$inst getName] 1
}
set held_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    dict set held_cells [$inst getName] 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets $net
  }
}
set start_masters [dict create]
foreach name [dict keys $held_cells] {
  dict set start_masters $name [[[$block findInst $name] getMaster] getName]
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -global_routing
global_route -start_incremental
# test_mode's case is lifted for slew, since sign-off counts its branch.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
# Buffer removal is skipped: the start's buffers are held in any case, and
# its estimate crashed the session (signal 11 in the unbuffer move) on the
# gated patch of attempt 10.
repair_timing -setup_margin 5 -hold_margin 3 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
# Shift mode. test_mode selects the raw core reset in the FIFOs' new
# synchronizer, and its output gates the pointers and counts, so core_rst_n
# reaches the FIFO logic through the patch's cells under its one-period
# bound (flow/sdc/pimc_top.sdc). The flow's own mode holds test_mode at 0,
# so that bound is repaired here, on the patch's nets, with a margin for the
# estimate: attempt 10 read it 132.6 ps short after routing, where the
# estimate before routing had read it 135 ps better.
set ::env(SIGNOFF_MODE) shift
uplevel #0 {source $::env(SDC)}
repair_timing -setup -setup_margin 150 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
read_constraints

# A start cell that repair sized gets its own cell back, so that no start
# cell changes size or place. Only the patch's cells and the new buffers
# move in legalization.
set reverted 0
foreach name [dict keys $held_cells] {
  set inst [$block findInst $name]
  set master [dict get $start_masters $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$eco_db findMaster $master]
    incr reverted
  }
}
set repair_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_cells $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![dict exists $patch_cells $name]} {
    lappend repair_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "patch: $reverted start cells given their own size back"
foreach inst [concat $repair_cells $eco_added] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "patch: repair added [llength $repair_cells] buffers, [dict size $touched] nets rerouted"
eco_reroute patch [lmap name [dict keys $touched] {$block findNet $name}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
eco_detail_route patch

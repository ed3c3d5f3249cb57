# Setup repair by sizing alone, on the extracted parasitics
# Sourced by flow/eco/repair.tcl. Each round takes the worst paths under the
# margin and, worst cell first, tries every allowed variant of each cell on
# them: the one that gives the best total negative slack (then the best
# worst slack) is kept, if hold at FF stays at least as good as
# min(0, hold before). A cell of the patch may take any drive and threshold
# flavour of its family; a start cell only a variant of its own width and
# height, so that it keeps its place. Wires keep their extracted parasitics,
# which is what the routed nets have; nets whose pins change shape are
# rerouted afterwards by repair.tcl.

namespace eval eco_size {
  variable dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  variable families [dict create]
}

proc eco_size::allowed {name} {
  variable dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc eco_size::pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# Cells of one family: the same name up to the drive, the same pins
proc eco_size::family {name} {
  variable families
  if {[dict exists $families $name]} {
    return [dict get $families $name]
  }
  set members {}
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name -> base]} {
    set db [ord::get_db]
    set pins [pin_names [$db findMaster $name]]
    foreach cell [get_lib_cells ${base}x*_ASAP7_75t_*] {
      set other [get_name $cell]
      if {$other in $members || ![allowed $other]
          || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_\[A-Z\]+\$" $other]} {
        continue
      }
      set master [$db findMaster $other]
      if {$master ne "NULL" && [pin_names $master] eq $pins} {
        lappend members $other
      }
    }
  }
  dict set families $name $members
  return $members
}

proc eco_size::candidates {inst patch} {
  set master [$inst getMaster]
  set members [family [$master getName]]
  if {[dict exists $patch [$inst getName]]} {
    return $members
  }
  set db [ord::get_db]
  set like {}
  foreach name $members {
    set other [$db findMaster $name]
    if {[$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
      lappend like $name
    }
  }
  return $like
}

proc eco_size::figures {} {
  set scene [sta::find_scene ss]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}

proc eco_size::hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
}

proc eco_size::sizable {inst} {
  if {$inst eq "NULL" || [$inst isBlock]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  return [expr {![string match *DFF* $name] && ![string match SDF* $name] && ![string match ICG* $name]}]
}

# Returns a dict of resized cells: name -> {start master, final master}.
proc eco_size::repair {patch margin_ps rounds cells_per_round} {
  set block [ord::get_db_block]
  set hold_floor [expr {min(0.0, [hold])}]
  set resized [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    set worst [dict create]
    foreach path $paths {
      set slack [sta::time_sta_ui [get_property $path slack]]
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {![sizable [$block findInst $name]]} {
          continue
        }
        if {![dict exists $worst $name] || [dict get $worst $name] > $slack} {
          dict set worst $name $slack
        }
      }
    }
    lassign [figures] setup total
    puts [format "eco size: round %d, %d paths under %g ps, setup %.1f ps, tns %.1f ps, %d cells on them" \
      $round [llength $paths] $margin_ps $setup $total [dict size $worst]]
    set changed 0
    foreach {name slack} [lrange [lsort -real -stride 2 -index 1 [dict get $worst]] 0 [expr {2 * $cells_per_round - 1}]] {
      set inst [$block findInst $name]
      set current [[$inst getMaster] getName]
      lassign [figures] best_setup best_total
      set best $current
      foreach candidate [candidates $inst $patch] {
        if {$candidate eq $current} {
          continue
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells $candidate] 0]
        lassign [figures] setup total
        if {[hold] >= $hold_floor && ($total > $best_total + 0.05
            || ($total >= $best_total - 0.05 && $setup > $best_setup + 0.05))} {
          set best $candidate
          set best_setup $setup
          set best_total $total
        }
      }
      if {[[$inst getMaster] getName] ne $best} {
        replace_cell [get_cells $name] [lindex [get_lib_cells $best] 0]
      }
      if {$best ne $current} {
        incr changed
        set first [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] : $current}]
        dict set resized $name [list $first $best]
      }
    }
    if {!$changed} {
      break
    }
  }
  dict for {name masters} $resized {
    if {[lindex $masters 0] eq [lindex $masters 1]} {
      dict unset resized $name
    }
  }
  return $resized
}

# Do two masters have the same pin shapes?
proc eco_size::same_pins {first second} {
  foreach master [list $first $second] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend both [lsort $shapes]
  }
  return [expr {[lindex $both 0] eq [lindex $both 1]}]
}

# pimc_top with its four partition copies linked flat in sta, for
# flow/check/flat_timing.tcl and flow/check/gray_report.tcl. The caller
# defines say and fail.
#
# Environment: LIB_FILES, TOP_NETLIST, PART_NETLIST, TOP_SPEF, PART_SPEF, SDC.

# Both netlists linked into one design, the top's SPEF at the top and the
# partition's into each copy, the SDC in the given mode with the clocks
# propagated. Returns the copies that are linked from the partition's
# netlist.
proc load_flat_design {mode} {
  suppress_msg 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design pimc_top

  set copies {}
  foreach copy {u_part0 u_part1 u_part2 u_part3} {
    if {[llength [get_cells -quiet $copy]] != 1} {
      fail "copy $copy not found in the top netlist"
      continue
    }
    # A copy linked as a library cell has no cells inside it.
    if {[llength [get_cells -quiet $copy/*]] == 0} {
      fail "copy $copy has no cells: linked as a library cell, not from the partition's netlist"
      continue
    }
    lappend copies $copy
  }

  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PART_SPEF)
  }

  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  uplevel #0 {source $::env(SDC)}
  return $copies
}

# Drivers of loaded nets without parasitics, as a dict of names. A driver
# with no load (the tree builder's dummy loads, unused outputs) has no net
# to annotate and is left out.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
    fail "parasitic annotation report not understood"
  }
  set unannotated [dict create]
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      incr unloaded
      continue
    }
    dict set unannotated $name 1
  }
  if {[dict size $unannotated]} {
    fail "[dict size $unannotated] loaded nets without parasitics: [lrange [dict keys $unannotated] 0 9]"
  } else {
    say "parasitics: every loaded net annotated ($unloaded drivers without a load left out)"
  }
  return $unannotated
}

# Gray-pointer buses: a write and a read pointer for each of the two
# buffers in each copy, 16 in all, 4 bits each. A bus is found by its
# synchronizers' first stage. The launching register is the first point of
# the worst path to that stage's D pin, and must be the pointer of the same
# direction (synthesis merges the top Gray bit with the count's top bit, so
# write_count[3] may launch bit 3). A bit's delay counts from the launching
# register's clock pin, at its latest rising arrival, to the D pin. Each bus
# is judged on its worst bit and on the spread between its bits.
proc check_gray_buses {corner copies bit_limit_ps spread_limit_ps unannotated} {
  set expected_bits {0 1 2 3}
  set capture_pattern {^(u_part[0-3])/\\?(u_buffer[01])/\\?g_pointer_sync\\?\[([0-9]+)\\?\]\\?\.u_(write|read)_sync\\?\.stage1}
  set launch_pattern {(write|read)_(gray|count)}
  set bus [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp $capture_pattern $name -> copy buffer bit direction]} {
      continue
    }
    set path_end [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max -unique_paths_to_endpoint] 0]
    if {$path_end eq ""} {
      fail "no path to $name/D"
      continue
    }
    set points [get_property $path_end points]
    set launch_pin [get_property [lindex $points 0] pin]
    set launch [get_full_name [get_cells -of_objects $launch_pin]]
    if {![regexp $launch_pattern $launch -> launch_direction] || $launch_direction ne $direction} {
      fail "$name is fed from $launch, not from the $direction pointer"
      continue
    }
    foreach point $points {
      set pin_name [get_full_name [get_property $point pin]]
      if {[dict exists $unannotated $pin_name]} {
        fail "$copy/$buffer/$direction bit $bit: net driven by $pin_name has no parasitics"
      }
    }
    set clock_pin [get_pins -quiet $launch/CLK]
    set launch_clock [expr {$clock_pin eq "" ? "" : [get_property $clock_pin arrival_max_rise]}]
    if {![string is double -strict $launch_clock]} {
      fail "no clock arrival at $launch/CLK"
      continue
    }
    set delay [expr {[get_property [lindex $points end] arrival] - $launch_clock}]
    dict lappend bus $copy/$buffer/$direction [list $bit $delay]
  }

  set count 0
  foreach copy {u_part0 u_part1 u_part2 u_part3} {
    foreach buffer {u_buffer0 u_buffer1} {
      foreach direction {write read} {
        set name $copy/$buffer/$direction
        if {![dict exists $bus $name]} {
          fail "Gray bus $name not found"
          continue
        }
        set bits [lsort -integer -index 0 [dict get $bus $name]]
        set found [lmap entry $bits {lindex $entry 0}]
        if {$found ne $expected_bits} {
          fail "Gray bus $name has bits {$found}, expected {$expected_bits}"
          continue
        }
        set worst_bit [lindex [lsort -real -decreasing -index 1 $bits] 0]
        set delays [lmap entry $bits {lindex $entry 1}]
        set worst [lindex $worst_bit 1]
        set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
        say [format "gray %s %s worst bit %d %.1f ps spread %.1f ps (bits %s ps)" $name $corner \
          [lindex $worst_bit 0] $worst $spread [join [lmap delay $delays {format %.1f $delay}] " "]]
        if {$worst > $bit_limit_ps} {
          fail [format "Gray bus %s bit %d delay %.1f ps over %.0f ps at %s" $name [lindex $worst_bit 0] $worst \
            $bit_limit_ps $corner]
        }
        if {$spread > $spread_limit_ps} {
          fail [format "Gray bus %s spread %.1f ps over %.0f ps at %s" $name $spread $spread_limit_ps $corner]
        }
        incr count
      }
    }
  }
  return $count
}

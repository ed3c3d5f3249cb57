# Flat timing of pimc_top with its four partitions, in sta: one mode and one
# corner a session. Both levels' routed netlists are linked into one design,
# the top's SPEF is read at the top and the partition's SPEF into each copy.
#
# Reports and judges:
#   - setup and hold slack (worst and total) of the mode at the corner;
#   - in func: each clock's insertion at every register, flat, and the
#     block-wide skew (core_clk and each lane clock at most 595 ps, skew at
#     most 100 ps);
#   - in func: the 16 Gray-pointer buses (a write and a read pointer for each
#     of the two buffers in each copy): each bit's delay from its launching
#     register's clock pin to the synchronizer's D pin at most 941 ps, and the
#     spread between a bus's bits at most 200 ps.
# Any miss, a missing report section, an unread file or a net without
# parasitics prints FAIL and exits 1.
#
# Environment: CORNER, MODE, LIB_FILES, TOP_NETLIST, PART_NETLIST, TOP_SPEF,
# PART_SPEF, SDC, REPORT.

set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
set out [open $::env(REPORT) w]
proc say {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  say "FAIL $text"
  incr ::failures
}

# Limits of the plan
set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set gray_bit_limit_ps 941.0
set gray_spread_limit_ps 200.0

# Load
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
  # A copy linked from the netlist has cells inside it; one linked as a
  # library cell has none.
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

# Constraints of the mode, with the clocks propagated through the trees
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC)

say "flat timing: pimc_top with [llength $copies] partition copies, mode $mode, corner $corner"

# Parasitics
# Every net with a driver and a load must carry parasitics from one of the
# SPEF files.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver with no load (the tree builder's dummy loads, unused outputs)
# has no net to annotate and is left out.
set unannotated {}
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
  lappend unannotated $name
}
if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
} elseif {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 9]"
} else {
  say "parasitics: every loaded net annotated ($unloaded drivers without a load left out)"
}

# Slack
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  say [format "slack %s %s %s worst %.1f ps tns %.1f ps" $mode $corner $label $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps in %s at %s" $label $worst $mode $corner]
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORT).$label
  }
}

# Clock insertion and skew, flat, in func
# A register's insertion is the mean of its earliest and latest rising clock
# arrival; the skew is the spread of that figure over every register of the
# clock, in all four copies and the top together.
proc clock_pin_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no $side arrival at [get_full_name $pin]"
  }
  return $value
}
if {$mode eq "func"} {
  set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7}
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail "clock $clock not defined"
      continue
    }
    set pins [all_registers -rise_clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      fail "clock $clock reaches no register"
      continue
    }
    set low inf
    set high -inf
    set latest -inf
    set latest_pin ""
    set count 0
    foreach pin $pins {
      set early [clock_pin_arrival $pin min]
      set late [clock_pin_arrival $pin max]
      set insertion [expr {($early + $late) / 2.0}]
      set low [expr {min($low, $insertion)}]
      set high [expr {max($high, $insertion)}]
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      incr count
    }
    set skew [expr {$high - $low}]
    say [format "clock %s %s registers %d insertion %.1f to %.1f ps latest %.1f ps (%s) skew %.1f ps" \
      $clock $corner $count $low $high $latest $latest_pin $skew]
    if {$latest > $insertion_limit_ps} {
      fail [format "%s insertion %.1f ps over %.0f ps at %s" $clock $latest $insertion_limit_ps $corner]
    }
    if {$skew > $skew_limit_ps} {
      fail [format "%s skew %.1f ps over %.0f ps at %s" $clock $skew $skew_limit_ps $corner]
    }
  }

  # Gray-pointer buses
  set capture_pattern {^(u_part[0-3])/\\?(u_buffer[01])/\\?g_pointer_sync\\?\[([0-3])\\?\]\\?\.u_(write|read)_sync\\?\.stage1}
  set launch_pattern {(write|read)_(gray|count)}
  array unset bus
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp $capture_pattern $name -> copy buffer bit direction]} {
      continue
    }
    set d_pin [get_pins $name/D]
    set path_end [lindex [find_timing_paths -to $d_pin -path_delay max -unique_paths_to_endpoint] 0]
    if {$path_end eq ""} {
      fail "no path to $name/D"
      continue
    }
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] pin]
    set launch [get_full_name [get_cells -of_objects $first]]
    if {![regexp $launch_pattern $launch -> launch_direction] || $launch_direction ne $direction} {
      fail "$name is fed from $launch, not from the $direction pointer"
      continue
    }
    set launch_clock [clock_pin_arrival [get_pins $launch/CLK] max]
    set data_arrival [get_property [lindex $points end] arrival]
    set delay [expr {$data_arrival - $launch_clock}]
    lappend bus($copy/$buffer/$direction) [list $bit $delay $launch]
  }
  set bus_names [lsort [array names bus]]
  if {[llength $bus_names] != 16} {
    fail "[llength $bus_names] Gray-pointer buses found, 16 expected"
  }
  foreach name $bus_names {
    set bits [lsort -index 0 $bus($name)]
    if {[llength $bits] != 4} {
      fail "Gray bus $name has [llength $bits] bits, 4 expected"
      continue
    }
    set delays {}
    foreach bit $bits {
      lappend delays [lindex $bit 1]
    }
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    set worst [tcl::mathfunc::max {*}$delays]
    say [format "gray %s %s bits %s ps worst %.1f ps spread %.1f ps" $name $corner \
      [join [lmap delay $delays {format %.1f $delay}] " "] $worst $spread]
    if {$worst > $gray_bit_limit_ps} {
      fail [format "Gray bus %s bit delay %.1f ps over %.0f ps at %s" $name $worst $gray_bit_limit_ps $corner]
    }
    if {$spread > $gray_spread_limit_ps} {
      fail [format "Gray bus %s spread %.1f ps over %.0f ps at %s" $name $spread $gray_spread_limit_ps $corner]
    }
  }
}

if {$failures} {
  say "RESULT FAIL $failures"
  close $out
  exit 1
}
say "RESULT PASS"
close $out
exit 0

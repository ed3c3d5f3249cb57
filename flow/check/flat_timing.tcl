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

source [file join [file dirname [info script]] flat_design.tcl]
set copies [load_flat_design $mode]
say "flat timing: pimc_top with [llength $copies] partition copies, mode $mode, corner $corner"

# Every net with a driver and a load must carry parasitics from one of the
# SPEF files.
set unannotated [unannotated_drivers]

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
  check_gray_buses $corner $copies $gray_bit_limit_ps $gray_spread_limit_ps $unannotated
}

if {$failures} {
  say "RESULT FAIL $failures"
  close $out
  exit 1
}
say "RESULT PASS"
close $out
exit 0

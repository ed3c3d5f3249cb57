# Gray-pointer buses of pimc_top's four partition copies, timed flat at one corner
set corner $::env(CORNER)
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

set bit_limit_ps 941.0
set spread_limit_ps 200.0
set copies {u_part0 u_part1 u_part2 u_part3}
set expected_bits {0 1 2 3}
set expected_buses {}
foreach copy $copies {
  foreach buffer {u_buffer0 u_buffer1} {
    foreach direction {write read} {
      lappend expected_buses $copy/$buffer/$direction
    }
  }
}

# Load
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pimc_top

# Each copy must be linked from the partition's netlist, not as a library
# cell, or the buses inside it can't be seen.
set linked {}
foreach copy $copies {
  if {[llength [get_cells -quiet $copy/*]] == 0} {
    fail "copy $copy missing or without cells"
    continue
  }
  lappend linked $copy
}
read_spef $::env(TOP_SPEF)
foreach copy $linked {
  read_spef -path $copy $::env(PART_SPEF)
}

# Constraints in func, clocks propagated through the routed trees
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC)

# Parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# Buses
# A bus is found by its synchronizers' first stage. The launching register
# is the first point of the worst path to that stage's D pin, and must be
# the pointer of the same direction (synthesis merges the top Gray bit with
# the count's top bit, so write_count[3] may launch bit 3).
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
  # The path starts at the launching register's output, so the delay is
  # counted from its clock pin's latest rising arrival.
  set clock_pin [get_pins -quiet $launch/CLK]
  set launch_clock [expr {$clock_pin eq "" ? "" : [get_property $clock_pin arrival_max_rise]}]
  if {![string is double -strict $launch_clock]} {
    fail "no clock arrival at $launch/CLK"
    continue
  }
  set delay [expr {[get_property [lindex $points end] arrival] - $launch_clock}]
  dict lappend bus $copy/$buffer/$direction [list $bit $delay]
}

foreach name $expected_buses {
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
}
if {$failures} {
  say "RESULT FAIL $failures"
  close $out
  exit 1
}
say "RESULT PASS [llength $expected_buses] buses at $corner"
close $out
exit 0

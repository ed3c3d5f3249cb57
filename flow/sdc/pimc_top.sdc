# Top-level constraints, in ps and fF

# Mode
# func and shift are the sign-off modes. flow is func with scan_en left free,
# so that placement and repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift flow}} {
  error "pimc_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set lanes {0 1 2 3 4 5 6 7}

# core_clk
create_clock -name core_clk -period [expr {$shift ? 10000 : 941}] [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane_clk0 to lane_clk7
foreach lane $lanes {
  create_clock -name lane_clk$lane -period [expr {$shift ? 10000 : 16276}] [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 330 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en and test_mode are static in every sign-off mode, so they are held at
# the mode's value rather than timed.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports scan_en]
}
# test_mode also selects the raw resets in the reset synchronizers and opens
# the clock gates, so it is held even while the flow leaves scan_en free.
set_case_analysis $shift [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The delay-line register files have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from each clock's mean arrival at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Core interface budgets
set core_inputs [get_ports {tx_tdata* tx_tvalid* sysref scan_en}]
set core_outputs [get_ports {clean_tdata* clean_tvalid*}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max [expr {$shift ? 3000 : 425}] $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max [expr {$shift ? 3000 : 470}] $core_outputs

# Ring interface budgets
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max [expr {$shift ? 3000 : 5000}] $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max [expr {$shift ? 3000 : 5000}] $ring_outputs

# Lane interface budgets
# Lane words are timed at the pin against their own lane clock, as the PHY
# gives them: 1.0 to 5.7 ns after the clock edge.
foreach lane $lanes {
  set lane_inputs [get_ports lane_data$lane*]
  # The flow mode repairs hold with the shift mode's minimum, the smaller.
  set_input_delay -clock lane_clk$lane -min [expr {$mode in {shift flow} ? 0 : 1000}] $lane_inputs
  set_input_delay -clock lane_clk$lane -max [expr {$shift ? 3000 : 5700}] $lane_inputs
}

# Scan chains
# Partition p has chains 4p and 4p+1 on its lane clocks and 4p+2 and 4p+3 on
# core_clk. Chains 16 to 19 are the top's core chains and chain 20 the ring's.
set chain_clocks {}
foreach partition {0 1 2 3} {
  lappend chain_clocks lane_clk[expr {2 * $partition}] lane_clk[expr {2 * $partition + 1}] core_clk core_clk
}
lappend chain_clocks core_clk core_clk core_clk core_clk ring_clk
foreach clock [lsort -unique $chain_clocks] {
  set arrival($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 21} {incr chain} {
  set chain_reference $arrival([lindex $chain_clocks $chain])
  set chain_in [get_ports "scan_in[$chain]"]
  set chain_out [get_ports "scan_out[$chain]"]
  set_input_delay {*}$chain_reference -min 0 $chain_in
  set_input_delay {*}$chain_reference -max [expr {$shift ? 3000 : 425}] $chain_in
  set_output_delay {*}$chain_reference -min 0 $chain_out
  set_output_delay {*}$chain_reference -max [expr {$shift ? 3000 : 470}] $chain_out
}

# Asynchronous resets
# core_rst_n, ring_rst_n and the lane resets reach only reset synchronizers,
# here or in the partitions. Each gets a zero input delay on its own clock so
# that every input has one, and the bound below then replaces that relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach lane $lanes {
  set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}
set resets [get_ports {core_rst_n ring_rst_n lane_rst_n*}]
# Asynchronous resets: bounded to one core period, not timed to a clock.
set_max_delay 941 -ignore_clock_latency -from $resets
# Asynchronous resets: no hold relation to any clock.
set_false_path -hold -from $resets

# Ring and core crossings
# Register values cross by a level request and acknowledge through
# synchronizers, with the data word held until it is acknowledged. Status
# words are sampled the same way in the other direction.
# Ring to core: request level and held register words.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: asynchronous, so no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge level and held status words.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: asynchronous, so no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Core to lane clocks inside the partitions: the synchronized core reset and
# the Gray read pointers and arm levels enter each partition's lane-domain
# synchronizers. Each direction is bounded to one core period.
foreach lane $lanes {
  # Core to lane: core reset, Gray read pointer and arm level.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  # Core to lane: asynchronous, so no hold relation.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  # Lane to core: Gray write pointer, buffer words and lock level.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # Lane to core: asynchronous, so no hold relation.
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

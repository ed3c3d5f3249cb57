# Partition constraints, in ps and fF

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
  error "pimc_part.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core_clk
create_clock -name core_clk -period [expr {$shift ? 10000 : 941}] [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane_clk0, lane_clk1
foreach lane {0 1} {
  create_clock -name lane_clk$lane -period [expr {$shift ? 10000 : 16276}] [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 330 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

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
# The register file has a typical view only, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
# The views are written without a driving cell, because write_timing_model
# would add its delay to every arc seen by the top.
set inputs [all_inputs -no_clocks]
if {![info exists ::pimc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $inputs [get_ports {core_clk lane_clk0 lane_clk1}]]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core interface budgets
# The top launches basis_*, sched_*, cfg_* and the synchronized core reset
# from registers in its central column, about 100 um from our input
# registers. At SS a DFFHQNx1 gives 63 ps clock to output, and two BUFx4
# stages over 50 um of wire each add about 48 ps apiece. With the 5% derate
# and 30 ps between the two clock trees' mean arrivals that is about 200 ps.
# The earliest arrival at FF (33 ps clock to output, 25 ps buffer) less the
# tree offset leaves 25 ps.
# Our outputs go to the top's output-alignment and status registers over the
# same distance: about 100 ps of wire and buffers, 23 ps setup and the tree
# offset make 150 ps. At FF one buffer covers the 8 ps hold time.
# The same budgets hold in shift mode, since the top's registers drive us
# there too.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n basis_* sched_* cfg_* scan_en}]
set core_outputs [get_ports {stat_lane* clean_*}]
set_input_delay {*}$core -min 25 $core_inputs
set_input_delay {*}$core -max 200 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 150 $core_outputs

# Lane interface budgets
# Lane words are timed at the pin against their own lane clock. The PHY gives
# 1.0 to 5.7 ns at the top's south pins, and the top's data and clock routes
# to us may differ by 150 ps either way.
foreach lane {0 1} {
  set lane_inputs [get_ports lane_data$lane*]
  set_input_delay -clock lane_clk$lane -min 850 $lane_inputs
  set_input_delay -clock lane_clk$lane -max 5850 $lane_inputs
}

# Scan chains
# Chains 0 and 1 run on the lane clocks and chains 2 and 3 on core_clk. The
# chain ends are wired straight to the top's scan pins, so in shift mode they
# take the top's 3 ns budget. Outside shift they take the core budgets.
set chain_references [list [at_mean_arrival lane_clk0] [at_mean_arrival lane_clk1] $core $core]
for {set chain 0} {$chain < 4} {incr chain} {
  set reference [lindex $chain_references $chain]
  set chain_in [get_ports "scan_in[$chain]"]
  set chain_out [get_ports "scan_out[$chain]"]
  # The flow mode repairs hold with the shift mode's minimum, which is the
  # smaller (the first routed partition missed shift hold by 24 ps from
  # scan_in[0] after repair with 25 ps).
  set_input_delay {*}$reference -min [expr {$mode in {shift flow} ? 0 : 25}] $chain_in
  set_input_delay {*}$reference -max [expr {$shift ? 3000 : 200}] $chain_in
  set_output_delay {*}$reference -min 0 $chain_out
  set_output_delay {*}$reference -max [expr {$shift ? 3000 : 150}] $chain_out
}

# Lane resets
# lane_rst_n0 and lane_rst_n1 are asynchronous and reach only reset
# synchronizers. They get a zero input delay on their own lane clock so that
# every input has one, and the bound below then replaces the clock relation.
foreach lane {0 1} {
  set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}
set lane_resets [get_ports {lane_rst_n0 lane_rst_n1}]
# Asynchronous lane reset: bounded to one core period, not timed to a clock.
set_max_delay 941 -ignore_clock_latency -from $lane_resets
# Asynchronous lane reset: no hold relation to any clock.
set_false_path -hold -from $lane_resets

# Clock domain crossings
# Gray pointers, held buffer words qualified by a synchronized pointer, the
# arm and lock levels and the resets into the other domain cross between each
# lane clock and core_clk. Each direction is bounded to one core period.
foreach lane {0 1} {
  # Lane to core: Gray write pointer, buffer words and lock level.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # Lane to core: asynchronous, so no hold relation.
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # Core to lane: Gray read pointer, arm level and core reset.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  # Core to lane: asynchronous, so no hold relation.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# Partition outline, factor memories and pins (R0 master: core side east, lanes south)

# Outline
# The outline is fixed at RTL freeze: it was sized for 53% utilization of
# the frozen netlist's cells and macros, with the flops counted as their
# scan twins, at the plan's aspect of 100 x 66 um. The die is a multiple of
# 0.432 um wide (sites and M5 tracks) and of 4.32 um tall (row pairs and M4
# tracks), so that the mirrored copies at the top land on the same tracks
# as the others. A netlist that changes later keeps this outline, so that
# the top's floorplan and pin order stay as they are.
set margin_x 0.972
set margin_y 1.080
set die_width 168.912
set die_height 112.320
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set width [[$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] getWidth]
  }
  set area [expr {$width * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "Partition: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Factor memories
# Both sit at the west edge, stacked, mirrored so that their pin edge faces
# east into the core where the rotation unit and its sequencer are placed.
set memories [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set memory_height [expr {[[[$block findInst [lindex $memories 0]] getMaster] getHeight] / double($dbu)}]
set gap 4.32
set stack [expr {[llength $memories] * $memory_height + ([llength $memories] - 1) * $gap}]
set y [expr {floor(($die_height - $stack) / 2 / 0.048) * 0.048}]
foreach name $memories {
  place_macro -macro_name $name -location [list [expr {$margin_x + 1.08}] $y] -orientation MY
  set y [expr {$y + $memory_height + $gap}]
}

# Core-side pins on the east edge
# The buses of branch 0 lie below the clock and reset and those of branch 1
# above them, so that each tap filter sees its own group.
set east {}
lappend east {*}[bus_bits scan_in 4] scan_en test_mode
lappend east {*}[bus_bits cfg_rls_enable 2] cfg_clear
lappend east {*}[bus_bits cfg_beta 16] {*}[bus_bits cfg_delta 16] {*}[bus_bits cfg_floor 16]
lappend east {*}[bus_bits stat_lane0 4] {*}[bus_bits cfg_mask0 8] clean_valid0 {*}[bus_bits clean_data0 32]
lappend east {*}[bus_bits basis_term0 3] {*}[bus_bits basis_data0 32]
lappend east sched_slot sched_arm sched_read core_clk core_rst_n sched_frame sched_release sched_run
lappend east {*}[bus_bits basis_data1 32] {*}[bus_bits basis_term1 3]
lappend east {*}[bus_bits clean_data1 32] clean_valid1 {*}[bus_bits cfg_mask1 8] {*}[bus_bits stat_lane1 4]
lappend east {*}[bus_bits scan_out 4]
place_edge_pins $east east M4 $margin_y [expr {$die_height - $margin_y}]

# Lane pins on the south edge, lane 0 in the west half
# Each lane clock is placed in the middle of its own data bits.
set half [expr {$die_width / 2}]
foreach lane {0 1} {
  set bits [bus_bits lane_data$lane 66]
  set pins [concat [lrange $bits 0 32] lane_clk$lane lane_rst_n$lane [lrange $bits 33 end]]
  set from [expr {$lane * $half + 2 * $margin_x}]
  place_edge_pins $pins south M5 $from [expr {$from + $half - 4 * $margin_x}]
}

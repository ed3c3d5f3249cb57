# Top-level constraints of the clock tree, routing and ECO stages, in ps:
# the top's SDC, and in the flow mode an allowance for what the partition's
# timing views leave out.
#
# write_timing_model leaves set_timing_derate out of the setup and hold
# checks that it writes at the partition's inputs, so each check lacks 5% of
# the clock path and the data path inside the partition. Flat timing
# (both netlists, each with its own parasitics, the 5% derates throughout)
# read hold from the top's crossbar into u_part2/basis_data1_q[26] 5.9 ps
# worse at FF than the top read it on the partition's FF view (-5.0 against
# +0.9 ps on route_top_r3; runs/route_top_r4.rst gives the breakdown). The
# top's repair therefore works with the clock uncertainty at the
# partitions' clock pins raised by 8 ps for hold and 12 ps for setup (about
# 5% of the partition's clock insertion and input path at FF and at SS), so
# that it meets setup and hold as flat timing reads them. The lane clocks'
# pins get the same allowance: their insertion inside the partition is about
# 110 ps at FF, and flat timing read hold from the port lane_data1[65] into
# u_part0/u_lane_rx1/word_current[65] 3.8 ps worse in shift at FF than the
# top read it (-1.3 against +2.5 ps on release_top_r1). A pin's uncertainty
# takes the place of its clock's, so the clock's own is added. Sign-off
# reads pimc_top.sdc alone.
source [file join [file dirname [info script]] pimc_top.sdc]

if {$mode eq "flow"} {
  set partition_clock_pins [get_pins -quiet {u_part*/core_clk}]
  if {[llength $partition_clock_pins] != 4} {
    error "pimc_top_route.sdc: expected the core_clk pins of four partitions"
  }
  set_clock_uncertainty -setup [expr {28 + 12}] $partition_clock_pins
  set_clock_uncertainty -hold [expr {8 + 8}] $partition_clock_pins
  set partition_lane_pins [get_pins -quiet {u_part*/lane_clk*}]
  if {[llength $partition_lane_pins] != 8} {
    error "pimc_top_route.sdc: expected the lane clock pins of four partitions"
  }
  set_clock_uncertainty -setup [expr {330 + 12}] $partition_lane_pins
  set_clock_uncertainty -hold [expr {8 + 8}] $partition_lane_pins
}

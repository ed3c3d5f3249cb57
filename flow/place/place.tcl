# Timing-driven global placement with the chains stitched, repair and legalization
source flow/place/setup.tcl

# Port buffers
# Every digital port meets a buffer of its own, so that its load and slew are
# the buffer's whatever the logic behind it. buffer_ports leaves out the
# inputs held by case analysis (test_mode, and scan_en in func), which get
# theirs from insert_buffer. Clock ports feed their trees' root buffers.
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set held_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
      || [regexp {^(core_clk|ring_clk|lane_clk[0-9]+)$} $name]} {
    continue
  }
  if {[port_needs_buffer $bterm]} {
    set suffix [string map {[ _ ] _} $name]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer_$suffix -net_name port_net_$suffix
    incr held_inputs
  }
}
puts "port buffers from insert_buffer: $held_inputs"

global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Slew, capacitance and fanout, the scan enable's fanout above all
repair_design

# Port registers held FIRM until now are legalized with the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring

# Repair buffers join the supplies like every other cell.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded -digits 3
write_db $::env(RESULT)

# Timing-driven global placement with the chains stitched, repair and legalization
source flow/place/setup.tcl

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

# Global route, with repair on the routed parasitics
source flow/cts/setup.tcl

# Layers
# Signals and clocks stay on M2 to the level's top routing layer (M5 in the
# partition, M7 in the top). Clocks start at M4, whose resistance is half
# that of M2 and M3.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage routed

# Repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion_design.rpt

estimate_parasitics -global_routing
# Margins: 10 ps of setup for what extraction takes back (the first routed
# partition lost 2.2 ps from global route to extraction), and 10 ps of hold
# since flat timing across the top reads a partition's hold a few ps worse
# than the partition alone.
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion_timing.rpt

# New buffers join the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
write_db $::env(RESULT)

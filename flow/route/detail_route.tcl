# Detailed route on M2 to the level's top layer
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
if {![grt::have_routes]} {
  error "$::env(DATABASE) holds no global routes"
}

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route \
  -output_drc $::env(REPORT_DIR)/6_route_drc.rpt \
  -output_maze $::env(REPORT_DIR)/6_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/6_route_antennas.rpt
report_design_area
write_db $::env(RESULT)

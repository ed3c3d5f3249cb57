# Routing of an ECO stage's touched nets, shared by flow/eco/patch.tcl and
# flow/eco/repair.tcl. STAGE names the reports (6_STAGE_*.rpt).

# The nets lose their wires, and global routing ends its incremental run,
# which gives them new guides.
proc eco_reroute {stage nets} {
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_${stage}_congestion.rpt
}

# Supplies connected again, detailed routing of what has no wire, antenna
# check, database written
proc eco_detail_route {stage} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  detailed_route \
    -output_drc $::env(REPORT_DIR)/6_${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file $::env(REPORT_DIR)/6_${stage}_antennas.rpt
  write_db $::env(RESULT)
}

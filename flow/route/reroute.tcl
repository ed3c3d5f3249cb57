# Steps that the ECO stages share (sourced by flow/route/eco.tcl,
# clock_eco.tcl and skew_eco.tcl).
#
# end_check ends a check step: with nothing to repair it copies the
# database unchanged, which ends the stage.
#
# start_incremental_global_route opens the incremental global route ahead of
# the edits, on the layers of the global route stage. With M1 open to
# signals, as the stages before routing have it, the clock ECO's rerouted
# clock nets got guides on M1 and the router left hundreds of M1 and M2
# spacing markers.
#
# route_after_edits closes it and routes every net again in detail on its
# global route. An incremental detailed route of a few nets on a routed top
# read afresh found about 117 markers in its first iteration, on wires that
# the edit had not touched, and stopped in the second on a partition pin
# without an access point (DRT-1231), on a neighbouring pin each time that
# pin's net was cleared as well (release 1.2's second top,
# runs/release_1_2.rst). With every wire destroyed and the global routes
# kept, the router starts as the routing stage does. Reports go to
# REPORT_DIR/6_NAME_congestion.rpt, _drc.rpt and _antennas.rpt.
proc start_incremental_global_route {} {
  set top_layer $::env(TOP_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  global_route -start_incremental
}

proc route_after_edits {name} {
  set prefix $::env(REPORT_DIR)/6_$name
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose

  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "reroute: wires of $cleared nets destroyed for the detailed route"
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  detailed_route \
    -output_drc ${prefix}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file ${prefix}_antennas.rpt
}

proc end_check {label repair figures} {
  if {$repair} {
    puts "$label: repairing ($figures)"
  } else {
    puts "$label: nothing to repair ($figures)"
    file copy -force $::env(DATABASE) $::env(RESULT)
  }
  exit 0
}

# Filler, DEF for the stream and timing on extracted parasitics
source flow/cts/setup.tcl

# Filler
# Each threshold voltage needs its own filler, and decap is left out because
# it can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
report_design_area

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULT)
write_def $::env(DEF)
# Netlist for flat timing across the levels; filler and tap cells carry no
# logic. Nets named after a port are renamed first (and so in the SPEF too).
source flow/route/port_net_names.tcl
rename_port_named_nets
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)

# Timing on extracted parasitics
# The SPEF is read for each corner, since a single read leaves the fast
# corner's hold off the sign-off figure.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
report_stage extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1

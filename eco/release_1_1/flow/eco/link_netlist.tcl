# Synthesized netlist linked flat, as the floorplan stage links it
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(LEF_FILES)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
write_db $::env(RESULT)

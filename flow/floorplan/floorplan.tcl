# Floorplan of one level: outline, macros, blockages, pins and taps
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(LEF_FILES)] {
  read_lef $lef
}
source flow/floorplan/read_kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

source flow/floorplan/pins.tcl
source flow/floorplan/$::env(DESIGN).tcl

# Taps and end caps
# Rows are cut 2 um around every macro, which is also the macros' placement halo.
# The tap comes from the first cell library read, the primary threshold voltage.
foreach lib [$db getLibs] {
  set taps [lsearch -all -inline [lmap master [$lib getMasters] {$master getName}] TAPCELL_ASAP7_75t_*]
  if {[llength $taps]} {
    set tap_master [lindex $taps 0]
    break
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $::env(RESULT)

# Timing setup shared by the placement steps: slow corner, functional mode
source flow/floorplan/read_kit.tcl
read_db $::env(DATABASE)

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Supply grid of one level
source flow/floorplan/read_kit.tcl
read_db $::env(FLOORPLAN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn/$::env(DESIGN).tcl
write_db $::env(RESULT)

# Wirelength-driven global placement, which only gives the scan stitch its locations
source flow/place/setup.tcl
if {$::env(DESIGN) eq "pimc_top"} {
  source flow/place/port_strips.tcl
}

global_placement -density $::env(PLACE_DENSITY)
write_db $::env(RESULT)

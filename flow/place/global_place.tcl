# Wirelength-driven global placement, which only gives the scan stitch its locations
source flow/place/setup.tcl
global_placement -density $::env(PLACE_DENSITY)
write_db $::env(RESULT)

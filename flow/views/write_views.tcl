# Partition abstract and timing view at one corner
set corner $::env(CORNER)
set views $::env(VIEWS)

# Load
# Only this corner's Liberty is read: with several corners in one session the
# fast view would get the slow clock-to-output and hide hold misses at the top.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Constraints
# The flow mode leaves scan_en free, so the view carries the scan arcs for the
# top's shift mode as well as the functional ones. pimc_views drops the
# driving cell, which write_timing_model would add to every arc.
# The clocks propagate through the routed tree, so the arcs carry its
# insertion delay.
set ::pimc_views 1
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
source $::env(SDC)

# Parasitics extracted from the routed partition
read_spef $::env(SPEF)

# Views
write_timing_model -library_name pimc_part_$corner -cell_name pimc_part $views/pimc_part_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pimc_part.lef
}

# Timing model of a routed level at one corner
set design $::env(DESIGN)
set corner $::env(CORNER)

# Load
# Only this corner's Liberty is read. With several corners in one session
# write_timing_model gives the fast model the slow clock-to-output.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Constraints
# write_timing_model adds the delay of an input's driving cell to every arc
# from that input, and the top's SDC sets one on all its inputs. The command
# is therefore made a no-op while the SDC is read, for both levels.
# The flow mode leaves scan_en free, so the model carries the scan arcs as
# well as the functional ones.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
source $::env(SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Constraints as read, kept with the logs
write_sdc -no_timestamp $::env(SDC_USED)
set sdc_file [open $::env(SDC_USED)]
set sdc_used [read $sdc_file]
close $sdc_file
if {[string first set_driving_cell $sdc_used] >= 0} {
  error "$::env(SDC_USED) still sets a driving cell"
}

# Parasitics of the routed level
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(RESULT)

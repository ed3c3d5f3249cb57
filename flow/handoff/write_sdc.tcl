# Constraints of one mode as the timer reads them on the routed level
set mode $::env(MODE)

# Load
# All three sign-off corners are read, so that a budget's reference pin is
# the register nearest the mean clock arrival at every corner.
suppress_msg 1212
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# It is read before the SDC, whose budgets count from the routed clock trees.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC)

write_sdc -no_timestamp $::env(RESULT)

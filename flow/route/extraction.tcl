# Extracted parasitics of the routed database at SS and FF, for the ECO
# stages (sourced after flow/cts/setup.tcl). The port budgets' reference
# register is the one nearest the mean clock arrival, chosen when the
# constraints are read: read before any parasitics, they took a register that
# the extraction clocks 30 ps after the mean at FF, and the check passed a
# scan_in hold path that sign-off failed by 19 ps (runs/signoff_top_r4.rst).
# The constraints are therefore read again on the extraction, and the SPEF
# once more, since a load set after it is timed wrongly until it is read
# again. No database is written after extract_parasitics in the same session,
# since extraction drops the router's patches from the database that the DEF
# and GDS are later written from.
proc read_extraction {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_extraction $spef
}

# Gray-pointer buses of pimc_top's four partition copies, timed flat at one corner
set corner $::env(CORNER)
set failures 0
set out [open $::env(REPORT) w]
proc say {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  say "FAIL $text"
  incr ::failures
}

set bit_limit_ps 941.0
set spread_limit_ps 200.0

source [file join [file dirname [info script]] flat_design.tcl]
set copies [load_flat_design func]
set unannotated [unannotated_drivers]
set count [check_gray_buses $corner $copies $bit_limit_ps $spread_limit_ps $unannotated]

if {$failures} {
  say "RESULT FAIL $failures"
  close $out
  exit 1
}
say "RESULT PASS $count buses at $corner"
close $out
exit 0

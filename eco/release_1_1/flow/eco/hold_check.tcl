# Hold of the patched top as sign-off reads it: one corner and one mode a
# session. The port budgets count from the register nearest the mean clock
# arrival (the top's SDC), and that register is chosen at the corners that
# the session holds. The repair session holds SS and FF together and so
# takes a register that is near the mean at both; sign-off, one corner at a
# time, takes the one nearest the mean at that corner. Attempt 8 of the ECO
# (runs/eco_r1.rst) read hold +0.1 ps at FF in the repair session where
# sign-off read -10.8 ps at FF and -15.5 ps at SS on the same path, from
# tx_tvalid into the pin registers' valid bits.
#
# This session reads the database, the extraction and the top's own SDC in
# the mode, and writes every endpoint whose hold slack is under
# HOLD_LIST_PS, with its slack, to RESULT:
#   # corner CORNER mode MODE setup WORST hold WORST reference PIN
#   ENDPOINT SLACK [port]
# in ps, with 'port' where the worst path starts at one of HOLD_PORTS. flow/eco/repair.tcl reads the lists of all corners and modes.
#
# Environment: CORNER (SS, TT or FF), MODE (func or shift), LIB_FILES,
# DATABASE, SPEF, SDC, HOLD_LIST_PS, HOLD_PORTS, RESULT, THREADS.

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "hold_check: CORNER must be SS, TT or FF and MODE func or shift"
}
set_thread_count $::env(THREADS)
suppress_msg 1212
set scene [string tolower $corner]
define_corners $scene
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $scene $lib
}
read_db $::env(DATABASE)

# The constraints are read on the extraction, since the reference register
# is chosen when they are read, and the SPEF once more, since a load set
# after it is timed wrongly until it is read again (as flow/route/eco.tcl).
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_spef -corner $scene $::env(SPEF)
source $::env(SDC)
read_spef -corner $scene $::env(SPEF)

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
set references {}
foreach key [lsort [array names ::clock_arrival::chosen core_clk,*]] {
  lappend references [lindex [split $key ,] 1]
}
if {[llength $references] != 1} {
  error "hold_check: expected one reference register of core_clk, found [llength $references]"
}

# Every endpoint under the threshold, read before any other timing command
# (a path end does not outlive the next update).
# Endpoints whose worst hold path starts at one of HOLD_PORTS are marked:
# the core interface's inputs, whose budget counts from core_clk's
# reference register with a -min of 0.
set threshold $::env(HOLD_LIST_PS)
set ports [get_ports $::env(HOLD_PORTS)]
if {![llength $ports]} {
  error "hold_check: HOLD_PORTS names no port"
}
set from_ports [dict create]
foreach path_end [find_timing_paths -from $ports -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $threshold] {
  dict set from_ports [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
}
set rows {}
foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $threshold] {
  set name [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  lappend rows [list $name $slack [expr {[dict exists $from_ports $name] && [dict get $from_ports $name] <= $slack + 0.005}]]
}

set out [open $::env(RESULT).tmp w]
puts $out [format "# corner %s mode %s setup %.2f hold %.2f reference %s" $corner $mode $setup $hold [lindex $references 0]]
foreach row $rows {
  puts $out [format "%s %.2f%s" [lindex $row 0] [lindex $row 1] [expr {[lindex $row 2] ? " port" : ""}]]
}
close $out
file rename -force $::env(RESULT).tmp $::env(RESULT)
puts [format "eco hold check: %s %s: setup %.1f ps, hold %.1f ps, %d endpoints under %s ps, reference %s" \
  $corner $mode $setup $hold [llength $rows] $threshold [lindex $references 0]]
foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
  puts [format "eco hold check: %s %s: %s %.1f ps%s" $corner $mode [lindex $row 0] [lindex $row 1] \
    [expr {[lindex $row 2] ? " from a port" : ""}]]
}

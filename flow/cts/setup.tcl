# Two-corner timing setup of the stages from the clock tree on
set_thread_count $::env(THREADS)
suppress_msg 1212

# Corners
# Setup is judged at SS and hold at FF. The register files have a typical
# view only, read into both corners.
define_corners ss ff
foreach lib $::env(LIB_SS_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FF_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(DATABASE)

# Constraints
# The flow mode is func with scan_en left free, so that repair also sees the
# shift paths (their hold above all). scan_en itself is held in every
# sign-off mode, so its own paths are left untimed here and repair_design
# only buffers it for slew and capacitance.
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) flow
  uplevel #0 {source $::env(SDC)}
  set_false_path -from [get_ports scan_en]
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_constraints

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M1-$::env(TOP_LAYER) -clock M1-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Figures of a stage: setup at SS, hold at FF, clock insertion, area
# Insertion is taken at each register as the mean of its early and late
# arrival, which is how sign-off measures it, one corner at a time. The
# register files are listed apart from the flops.
proc report_stage {label} {
  foreach {corner side} {ss max ff min} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    puts [format "%s: %s %s worst %.1f ps tns %.1f ps" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {ss ff} {
      set flops {}
      set memories {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [expr {[dict get $corners $corner] * 1e12}]
        if {[string match fakeregfile_* [[[$pin instance] cell] name]]} {
          lappend memories [format "%.0f" $time]
        } else {
          lappend flops $time
        }
      }
      set flops [lsort -real $flops]
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      puts [format "%s: %s %s insertion %.0f to %.0f ps, mean %.0f, spread %.0f ps, %d registers%s" \
        $label $clock $corner [lindex $flops 0] [lindex $flops end] $mean \
        [expr {[lindex $flops end] - [lindex $flops 0]}] [llength $flops] \
        [expr {[llength $memories] ? ", register files $memories ps" : ""}]]
    }
  }
  report_design_area
}

# Power of one stage's database at TT on the simulated workload
set stage $::env(STAGE)
set out $::env(OUT)

# Libraries and database
# Message 1212 is the kit's timing groups on output pins, harmless here.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# Constraints
# Read in func mode, as sign-off's power is. From the clock tree on, the
# clocks are propagated, so clock pins see the tree's own slews.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$stage ne "4_place"}]
source $::env(SDC)

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(SPEF)
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

# Activity
# OpenSTA's SAIF reader takes a bare '/' for its divider and has no escape
# for it, so instances with flat names (u_rls/_123_) are renamed for the
# read and given their names back after it. power.py writes the SAIF with
# the same mark in place of '/'.
set mark $::env(SAIF_SLASH)
set renamed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first $mark $name] >= 0} {
    error "instance $name holds the mark $mark"
  }
  if {[string first / $name] >= 0} {
    $inst rename [string map [list / $mark] $name]
    lappend renamed $inst $name
  }
}
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
foreach {inst name} $renamed {
  $inst rename $name
}

report_power -digits 4

# Tables
# Pins the SAIF leaves out take OpenSTA's propagated guess, so their share
# is given beside the figures.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set facts [open $out/facts.tsv w]
foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  puts $facts "pins_$origin\t$count"
}

set scene [sta::cmd_scene]

# Clock nets driven by a port
# Before the clock tree is built a clock port drives every sink itself, and
# the charge of that net belongs to no instance. Its load goes to the
# report, as a measure of what the tree will have to drive.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    puts $facts [join [list port_clock_net [get_name $clock] [$net capacitance $scene max] \
      [sta::time_ui_sta [get_property $clock period]]] \t]
  }
}

set groups [open $out/groups.tsv w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
  puts $groups [join [list $group $internal $switching $leakage $total] \t]
}
close $groups

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set block [ord::get_db_block]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  # Physical-only cells have no Liberty and no power. Any other cell must
  # have a view, except a hardened block read without its own.
  if {[$inst liberty_cell] eq "NULL"} {
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock]} {
      puts $facts [join [list no_view $name [$master getName]] \t]
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        error "no Liberty for [$master getName] ($name)"
      }
    }
    continue
  }
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
close $facts

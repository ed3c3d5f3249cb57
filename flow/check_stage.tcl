# Constraint, macro and supply check of a netlist or a placed database, one mode
set design $::env(DESIGN)
set stage $::env(STAGE)
set sdc $::env(SDC)
set failures {}

# Load
# Message 1212 is the kit's timing groups on output pins, harmless here.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set is_database [string match *.odb $stage]
if {$is_database} {
  read_db $stage
} else {
  read_verilog $stage
  link_design $design
}

# Constraints
# The mode comes from SIGNOFF_MODE, as in sign-off, one session each.
set mode $::env(SIGNOFF_MODE)
# Warnings from the SDC (names that match nothing) are captured and count as
# failures. An error in the SDC stops the check.
sta::redirect_string_begin
set code [catch {source $sdc} result]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  error "$sdc: $result"
}
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures $line
  }
}
# Clock gates held open
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# mode the registers behind it would read as unclocked. For this check alone
# such a gate's SE is held at 0 instead, which leaves it clocking its
# registers whenever ENA is high.
set held_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    lappend held_gates [get_full_name $enable]
  }
}
if {[llength $held_gates]} {
  puts "note: [llength $held_gates] clock gates held open by test_mode are checked with SE at 0"
}

# Black boxes
# A hardened block without its timing view has no arcs, so the paths through
# it end unconstrained. Those are left to the run with views.
# Physical-only cells (taps, end caps) have no Liberty either and are skipped.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  set name [get_full_name $inst]
  if {$is_database && ![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} continue
  lappend black_boxes $name
}
set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {[llength $black_boxes]} {
  puts "note: unconstrained endpoints not judged, black boxes [join [lrange $black_boxes 0 7]]"
} else {
  lappend checks -unconstrained_endpoints
}

sta::redirect_string_begin
check_setup -verbose {*}$checks
set problems {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {differs from constraint value of 0 on pin (\S+)\.$} $line -> pin] && $pin in $held_gates} continue
  lappend problems $line
}
set problems [join $problems "\n"]
if {[string trim $problems] ne ""} {
  puts $problems
  lappend failures "check_setup reports problems"
}

# Timing with ideal clocks
# A placed database gets wire parasitics estimated from its placement.
if {$is_database} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
puts "mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

if {$is_database} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Macros
  # A macro must be fixed, lie inside the core and overlap no other macro.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] checked"

  # Supplies
  # Every supply pin of every instance needs a net of its own kind.
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no $kind net"
      }
    }
  }
  puts "supplies: $supply_pins pins checked"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS"

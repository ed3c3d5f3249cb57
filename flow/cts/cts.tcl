# Clock trees of either level, with timing repair at SS and FF
# At the top, the partitions' clock pins stay on the tree as macro sinks: the
# tree builder balances the top's own registers to the insertion delay that
# the partition's timing view gives for them.
source flow/cts/setup.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Scan enable
# Placement ran with scan_en held by case analysis, so its net still drives
# every scan flop unbuffered. The flow mode leaves it free, so repair_design
# buffers it here for slew and capacitance.
repair_design

# Register file clocks off the tree
# The tree builder would put both register files on a macro tree of their
# own, clocked well apart from the flops around them. Their clock pins are
# taken off core_clk here and hung on the register tree below.
set core_net [$block findNet core_clk]
set core_flops {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend core_flops [$inst getName]
  }
}
set memory_clocks {}
foreach iterm [$core_net getITerms] {
  if {[string match fakeregfile_* [[[$iterm getInst] getMaster] getName]]} {
    lappend memory_clocks $iterm
  }
}
foreach iterm $memory_clocks {
  $iterm disconnect
}
puts "Register file clock pins taken off core_clk: [llength $memory_clocks]"

# Level hooks
# flow/cts/LEVEL.tcl, where it exists, may define cts_before_tree and
# cts_after_tree, called around the tree builder.
set level_hooks flow/cts/$::env(DESIGN).tcl
if {[file exists $level_hooks]} {
  source $level_hooks
}
if {[llength [info procs cts_before_tree]]} {
  cts_before_tree
}

# Tree
# Clusters of up to 30 sinks within 60 um and a BUFx16f root gave five
# buffer levels and the shortest core_clk insertion of the settings tried.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets \
  {*}$::env(CTS_ARGS)
if {[llength [info procs cts_after_tree]]} {
  cts_after_tree
}

# Leaves spread too wide
# A leaf behind a clock gate can span more than the clustering diameter
# when the gate's flops lie far apart: one of the RLS engine's gates got a
# leaf of 30 flops over 88 x 29 um, with 69 ps of slew at TT against the
# sign-off's 60. The far half of such a leaf, split along its longer side,
# moves to a second buffer of the same kind on the same parent net.
set leaf_span_limit 70.0
set split_leaves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
  if {[llength $loads] < 4} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $leaf_span_limit} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set leaf [$driver getInst]
  set name "[$leaf getName]_split"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set split_net [odb::dbNet_create $block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  set far_x 0.0
  set far_y 0.0
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $split_net
    set far_x [expr {$far_x + [lindex $load 1]}]
    set far_y [expr {$far_y + [lindex $load 2]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($far_x / [llength $far] * $dbu)}] [expr {round($far_y / [llength $far] * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "leaf %s: %d loads over %.0f x %.0f um, %d moved to %s" [$net getName] [llength $loads] $width $height [llength $far] $name]
  incr split_leaves
}
puts "Leaves split: $split_leaves"

# Loads far from their leaf buffer
# The clustering can also leave a few flops far from an otherwise compact
# leaf: a lane_clk0 leaf had 7 of its 31 flops 27 to 31 um from its buffer,
# and after routing they saw 61.8 ps of slew at TT. Loads more than
# leaf_reach_um (Manhattan) from the buffer move to a second buffer of the
# same kind on the same parent net, placed at their centroid.
set leaf_reach_um 25.0
set reached_leaves 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]] || [string match *_split [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  lassign [$leaf getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) > $leaf_reach_um} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  set name "[$leaf getName]_reach"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set reach_net [odb::dbNet_create $block "[$net getName]_reach"]
  $reach_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $reach_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $reach_net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "leaf %s: %d loads beyond %.0f um moved to %s" [$net getName] [llength $far] $leaf_reach_um $name]
  incr reached_leaves
}
puts "Leaves with far loads moved: $reached_leaves"

# Register file clocks on the tree
# Each register file gets a leaf buffer of its own, driven from the net above
# the leaf of its nearest core_clk flop, so it is clocked like a sibling leaf.
# Hung straight on a leaf, its two 25 fF clock pins would slow that leaf and
# its flops by tens of ps. The buffer is a BUFx16f for the same load.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name pins} $memories {
  set pin [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best_flop NULL
  set best_distance inf
  foreach flop_name $core_flops {
    set flop [$block findInst $flop_name]
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_flop $flop
    }
  }
  set leaf [[[[$best_flop findITerm CLK] getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] "clkbuf_memory_[string map {/ _ . _} $name]"]
  $buffer setLocation [expr {$pin_x + round(1.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_memory_[string map {/ _ . _} $name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "%s: clock pins on %s from %s, beside leaf %s" $name [$buffer getName] [$parent getName] [$leaf getName]]
}

detailed_placement

# Port budgets after the tree
# The port delays count from the mean register arrival once the clocks
# propagate, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage tree

# Repair
# Margins: 10 ps of setup for what extraction takes back (the first routed
# partition lost 2.2 ps from global route to extraction), and 10 ps of hold
# since flat timing across the top reads a partition's hold a few ps worse
# than the partition alone.
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose

# New buffers join the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
write_db $::env(RESULT)

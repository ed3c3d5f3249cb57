# Clock tree hooks of the top, sourced by flow/cts/cts.tcl
#
# Before the tree:
#   - The port registers of the transmit and cleaned streams sit in 10 um
#     strips along the west and east die edges, across a partition from the
#     central column. Built as one register tree, the east strip was reached
#     over a detour round the north-east partition: its registers came 150 to
#     170 ps after the central ones at SS (runs/cts_top_r1.rst), and registers
#     on port paths must lie near the mean arrival. Each strip therefore gets
#     a tree of its own, rooted at a buffer beside the core_clk port.
#   - Each lane clock runs from its south port to one partition pin. Left to
#     the router, lane_clk6 crossed 130 um unbuffered: 390 ps of slew at the
#     pin at SS, and its 118 to 129 ps of early and late wire delay, shared
#     by the partition's two trees behind the pin but not credited as common
#     path, cost 7 ps of hold inside u_part3 in flat timing (runs/checks.rst).
#     A buffer now sits at each partition clock pin, fed by a chain of
#     repeaters along the channels.
#   - scan_en and test_mode get planned distribution trees
#     (flow/cts/pimc_top_fanout.tcl) in place of repair's buffering.
#   - The strips' registers are cut into north and south halves, each with a
#     root of its own.
# The tree builder runs without its own latency balancing
# (-no_insertion_delay in the flow's settings): with it, it put the
# partitions on a macro tree and nine delay buffers (about 180 ps) ahead of
# the top's register tree, so that all of core_clk came late and the
# partitions were then delayed to match (runs/route_top_r2.rst). Without it,
# the partitions' pins and the strip roots are plain sinks of the register
# tree, and the hooks below take them off again.
# After the tree:
#   - the strip roots and a root for the partitions are fed from the core_clk
#     port's net: in a trial without the builder's balancing, the west strip's
#     root had been hung on a register leaf and came 339 ps late;
#   - each partition's core_clk pin gets a buffer and a chain of repeaters
#     from that root along the channels;
#   - leaves whose registers spread too far are split into sibling leaves
#     (one east strip leaf spanned 247 um: 221 ps of slew);
#   - the common target is the later of the top's registers' mean arrival
#     and the earliest that each partition's registers can be clocked (pin
#     arrival plus the mean insertion of its timing view);
#   - each strip half's root feeds its tree over a chain of repeaters,
#     lengthened until the half's latest leaf meets the target; its earlier
#     leaves are then padded up with the others;
#   - where the partitions set the target, the register tree's root is
#     delayed towards it, and early leaves are padded up to it;
#   - the partitions' chains are lengthened until their registers meet the
#     top's mean: the first routed top clocked the partitions' registers
#     about 115 ps before its own, and flat timing missed setup by 22 ps on
#     that skew (runs/checks.rst).

source flow/cts/pimc_top_fanout.tcl

set strip_width_um 12.0
set strip_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx8_ASAP7_75t_L
set strip_tolerance_ps 8.0
# Nominal delay of one more BUFx8 in a strip's feed at SS (21 to 22 ps on
# the estimate)
set strip_step_ps 21.5
# The strip's own tree is deep (672 registers down 250 um of the west strip),
# so its feed has few, strong stages: BUFx8 every 45 um brought the west
# strip 113 ps after the other registers.
set strip_chain_buffer BUFx16f_ASAP7_75t_L
set strip_chain_spacing_um 90.0
set strip_max_buffers 16
set leaf_tolerance_ps 20.0
set leaf_buffer BUFx2_ASAP7_75t_L
# A leaf is split while its registers' bounding box exceeds leaf_span_um in
# width plus height: one leaf of 31 registers over 31 x 32 um, in two groups
# 27 um apart, routed round a register file to 90 ps of clock slew at TT,
# twice its estimate, against the limit of 60 ps (runs/signoff_top_r2.rst).
set leaf_span_um 45.0
set leaf_group_um 25.0
set branch_span_um 70.0
set branch_step_um 60.0
set chain_buffer BUFx8_ASAP7_75t_L
set pin_buffer BUFx16f_ASAP7_75t_L
set chain_spacing_um 45.0
set partition_tolerance_ps 8.0
# About the delay of one more repeater in a partition's chain (19 to 22 ps
# at SS on the estimate, 18 to 26 ps at FF with its wire in flat timing of
# route_top_r3): a chain is lengthened while that leaves it late by half a
# repeater at most at both corners. Balanced at SS only, u_part2 came 17 ps after the top's
# registers at FF, and flat timing missed hold by 5.0 ps on paths into it
# (runs/checks.rst).
set partition_step_ps [dict create ss 21.0 ff 18.0]
set partition_max_buffers 16

# Geometry
proc to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Length of a polyline {{x y} ...} in um, and the point at a distance along it
proc path_length {points} {
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}
proc path_point {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $i == [llength $points] - 1} {
      set f [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
}

# Channels of the floorplan, from the partitions' outlines: the south margin,
# the channel between the partition rows, and the vertical channels (west
# strip, both sides of the central column, east strip), in um.
proc channels {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pimc_part"} {
      set box [$inst getBBox]
      lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  set mid_x [expr {[to_um [$die xMax]] / 2.0}]
  set mid_y [expr {[to_um [$die yMax]] / 2.0}]
  set west_min inf; set west_max -inf; set east_min inf; set east_max -inf
  set low_min inf; set south_top -inf; set north_bottom inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 < $mid_x} {
      set west_min [expr {min($west_min, $x0)}]; set west_max [expr {max($west_max, $x1)}]
    } else {
      set east_min [expr {min($east_min, $x0)}]; set east_max [expr {max($east_max, $x1)}]
    }
    set low_min [expr {min($low_min, $y0)}]
    if {$y1 < $mid_y} {
      set south_top [expr {max($south_top, $y1)}]
    } else {
      set north_bottom [expr {min($north_bottom, $y0)}]
    }
  }
  return [dict create \
    south [expr {$low_min / 2.0}] \
    between [expr {($south_top + $north_bottom) / 2.0}] \
    columns [list [expr {$west_min / 2.0}] [expr {$west_max + 5.0}] [expr {$east_min - 5.0}] \
      [expr {($east_max + [to_um [$die xMax]]) / 2.0}]]]
}

# A chain of buffers on net, from its driver to the load pin (an odb
# ITerm): the last, at the end of the path, drives the pin; the others
# stand evenly along the path. Returns the chain's instances (odb), first to
# last.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A chain of count buffers on net, from its driver to the load pins (odb
# ITerms), evenly along the path: with to_end, the last stands at the path's
# end, beside the loads; else one step short of it. Returns the chain's
# instances (odb), first to last.
proc insert_chain {net loads points count cell name to_end} {
  set length [path_length $points]
  set parts [expr {$to_end ? $count : $count + 1}]
  set pins {}
  foreach load $loads {
    lappend pins [sta_pin $load]
  }
  set chain {}
  for {set k $count} {$k >= 1} {incr k -1} {
    lassign [path_point $points [expr {$length * $k / $parts}]] x y
    set inst [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
      -location [list $x $y] -buffer_name ${name}_$k -net_name ${name}_net$k]
    set db_inst [sta::sta_to_db_inst $inst]
    set chain [linsert $chain 0 $db_inst]
    set pins [list [sta_pin [$db_inst findITerm A]]]
  }
  return $chain
}

# One more buffer at the head of a chain, then the chain placed again
proc lengthen_chain {chain points to_end cell name} {
  set head [[lindex $chain 0] findITerm A]
  set inst [insert_buffer -net [[$head getNet] getName] -load_pins [list [sta_pin $head]] \
    -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
  set chain [linsert $chain 0 [sta::sta_to_db_inst $inst]]
  place_chain $chain $points $to_end
  return $chain
}

# Places a chain's instances evenly along the path, the last at its end
# when to_end, else one step short of it.
proc place_chain {chain points to_end} {
  set length [path_length $points]
  set count [llength $chain]
  set parts [expr {$to_end ? $count : $count + 1}]
  set k 0
  foreach inst $chain {
    incr k
    lassign [path_point $points [expr {$length * $k / $parts}]] x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [to_um $x] [to_um $y]]
}

# Lane clocks
# Path from a south port to a partition's south-edge pin: along the south
# margin, and for the north row up the nearest vertical channel and along
# the channel between the rows.
proc lane_path {port_xy pin_xy} {
  set ch [channels]
  lassign $port_xy px py
  lassign $pin_xy qx qy
  set south [dict get $ch south]
  set between [dict get $ch between]
  set end [list $qx [expr {$qy - 1.3}]]
  if {$qy < $between} {
    return [list $port_xy [list $px $south] [list $qx $south] $end]
  }
  set best {}
  foreach column [dict get $ch columns] {
    set path [list $port_xy [list $px $south] [list $column $south] [list $column $between] [list $qx $between] $end]
    if {![llength $best] || [path_length $path] < [path_length $best]} {
      set best $path
    }
  }
  return $best
}

proc buffer_lane_clocks {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pimc_part"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match lane_clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set ports [$net getBTerms]
      if {[llength $ports] != 1 || [llength [$net getITerms]] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName]: expected a net from one port to this pin alone"
      }
      set port [[lindex $ports 0] getBBox]
      set port_xy [list [to_um [expr {([$port xMin] + [$port xMax]) / 2}]] [to_um [$port yMax]]]
      lassign [$iterm getAvgXY] ok x y
      set path [lane_path $port_xy [list [to_um $x] [to_um $y]]]
      set count [expr {max(1, int(ceil([path_length $path] / $::chain_spacing_um)))}]
      set name clkbuf_[$inst getName]_[[$iterm getMTerm] getName]
      set chain [insert_chain $net [list $iterm] $path $count $::chain_buffer $name 1]
      # The last buffer drives the partition's pin: the strongest cell.
      [lindex $chain end] swapMaster [[ord::get_db] findMaster $::pin_buffer]
      puts [format "lane clock %s to %s/%s: %.0f um, %d buffers" [$net getName] [$inst getName] \
        [[$iterm getMTerm] getName] [path_length $path] $count]
    }
  }
}


# Registers of the edge strips, in four groups: each strip's north and south
# halves (west_north, west_south, east_north, east_south). One tree down a
# whole strip reached its south end last: in route_top_r3 the east strip's
# three southernmost leaves came 35 to 57 ps after the strip's mean, through
# a leaf of the tree builder that had spanned 247 um and the repeaters that
# split it, and port skew missed on 3 registers there (runs/signoff_top_r3.rst).
proc strip_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {round($::strip_width_um * $dbu)}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set strips [dict create west_north {} west_south {} east_north {} east_south {}]
  foreach iterm [[$block findNet core_clk] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set half [expr {$y + [$master getHeight] / 2 >= $middle ? "north" : "south"}]
    if {$x < [$die xMin] + $width} {
      dict lappend strips west_$half $iterm
    } elseif {$x + [$master getWidth] > [$die xMax] - $width} {
      dict lappend strips east_$half $iterm
    }
  }
  return $strips
}

proc cts_before_tree {} {
  build_fanout_tree scan_en
  build_fanout_tree test_mode
  detailed_placement
  repeat_fanout_reach scan_en
  repeat_fanout_reach test_mode
  detailed_placement
  # test_mode is held by case analysis in every mode: lifted for the report.
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  report_fanout_tree scan_en
  report_fanout_tree test_mode
  read_constraints
  buffer_lane_clocks
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core_net [$block findNet core_clk]
  set port [[$block findBTerm core_clk] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
  set ::strip_nets {}
  set ::strip_side [dict create]
  set ::strip_count [dict create]
  dict for {side pins} [strip_registers] {
    if {![llength $pins]} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::strip_buffer] clkbuf_strip_$side]
    $buffer setLocation $port_x [expr {$port_y - 5 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_clk_strip_$side]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      dict set ::strip_side [[$iterm getInst] getName] $side
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::strip_nets $side $net
    dict set ::strip_count $side [llength $pins]
    puts [format "strip %s: %d core_clk registers on %s" $side [llength $pins] [$net getName]]
  }
}

# Arrival of core_clk at a pin in ps, at SS unless another corner is named:
# the mean of its early and late rising arrival, as sign-off measures
# insertion
proc arrival_ss {pin {corner ss}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk $corner]} {
    error "no core_clk arrival at $corner at [get_full_name $pin]"
  }
  return [expr {[dict get $found core_clk $corner] * 1e12}]
}
proc mean_arrival {pins {corner ss}} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_ss $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the top's own core_clk registers. The partitions and the
# register files are left out: a partition's pin is not where its registers
# are clocked, and the register files join the tree later.
proc core_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the core_clk registers, by strip ("" for the rest)
proc core_clock_pins {} {
  set groups [dict create]
  foreach pin [core_register_clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set group ""
    if {[dict exists $::strip_side $name]} {
      set group [dict get $::strip_side $name]
    }
    dict lappend groups $group $pin
  }
  return $groups
}

# Clock nets driven by a buffer, with their loads: kind "leaf" takes nets
# whose every load is a register or clock gate of the top, kind "branch"
# nets whose every load is a buffer. The tree builder's dummy loads are
# left out. Returns a list of {net driver loads}, each load {iterm x y} in
# um, for nets of two loads or more.
proc buffered_clock_nets {kind} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set match 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {$kind eq "leaf"} {
        set match [expr {![$master isBlock] && ([$master isSequential] || [string match ICG* [$master getName]])}]
      } else {
        set match [string match BUF* [$master getName]]
      }
      if {!$match} {
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm [to_um $x] [to_um $y]]
    }
    if {$match && [llength $loads] >= 2} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

# Long leaves
# A leaf whose registers' bounding box is wider plus higher than
# leaf_span_um is split along its longer side into groups of at most
# leaf_group_um; the group nearest the leaf keeps it, each other gets a
# sibling leaf of the same cell at its centre, fed from the leaf's input net.
# Passes repeat until no leaf is split, so a group can be split again along
# the other side. Returns the number of leaves split in the last pass.
proc split_long_leaves {} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set split [split_long_leaves_once]
    puts "long leaves, pass $pass: $split leaves split"
    if {!$split} {
      break
    }
  }
  return $split
}
proc split_long_leaves_once {} {
  set block [ord::get_db_block]
  set serial 0
  set split 0
  foreach found [buffered_clock_nets leaf] {
    lassign $found net driver sinks
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x + $span_y <= $::leaf_span_um} {
      continue
    }
    set axis [expr {$span_y >= $span_x ? 2 : 1}]
    set groups {}
    set group {}
    set start {}
    foreach sink [lsort -real -index $axis $sinks] {
      set at [lindex $sink $axis]
      if {[llength $group] && $at - $start > $::leaf_group_um} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start $at
      }
      lappend group $sink
    }
    lappend groups $group
    set leaf_inst [$driver getInst]
    set leaf_at [lindex [location_um $leaf_inst] [expr {$axis - 1}]]
    set keep -1
    set best inf
    set index 0
    foreach group $groups {
      set centre [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink $axis}]] / [llength $group]}]
      if {abs($centre - $leaf_at) < $best} {
        set best [expr {abs($centre - $leaf_at)}]
        set keep $index
      }
      incr index
    }
    set parent [[$leaf_inst findITerm A] getNet]
    set index 0
    foreach group $groups {
      if {$index == $keep} {
        incr index
        continue
      }
      incr index
      incr serial
      while {[$block findInst clkbuf_split_$serial] ne "NULL" || [$block findNet clknet_split_$serial] ne "NULL"} {
        incr serial
      }
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_split_$serial]
      $buffer setLocation [to_dbu $x] [to_dbu $y]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block clknet_split_$serial]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $new_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    puts [format "leaf %s: sinks over %.0f x %.0f um, split into %d leaves" [$net getName] $span_x $span_y [llength $groups]]
    if {[llength $groups] > 1} {
      incr split
    }
  }
  return $split
}

# Long branches
# A net inside a tree whose buffers spread over more than branch_span_um
# gets a repeater halfway from its driver to its farthest load (at least
# branch_step_um from the driver), which takes the loads beyond it. One branch of the register
# tree ran 165 um along the channel between the west partitions: 287 ps of
# slew at its far leaves at SS.
proc repeat_long_branches {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set count 0
  foreach found [buffered_clock_nets branch] {
    lassign $found net driver loads
    lassign [location_um [$driver getInst]] dx dy
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($span_x, $span_y) <= $::branch_span_um} {
      continue
    }
    # Along the longer axis, towards the side farther from the driver
    set axis [expr {$span_y > $span_x ? 2 : 1}]
    set origin [expr {$axis == 1 ? $dx : $dy}]
    set values [expr {$axis == 1 ? $xs : $ys}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sign [expr {$high - $origin >= $origin - $low ? 1 : -1}]
    set far [expr {$sign > 0 ? $high : $low}]
    # One repeater, halfway to the farthest load: each more stage would
    # delay the far leaves by another 20 ps or so.
    set stage_net $net
    set stages 0
    set step [expr {max($::branch_step_um, abs($far - $origin) / 2.0)}]
    for {set cut [expr {$origin + $sign * $step}]} {$sign * ($far - $cut) > 0 && $stages < 1} \
        {set cut [expr {$cut + $sign * $step}]} {
      set beyond {}
      set across {}
      foreach load $loads {
        if {$sign * ([lindex $load $axis] - $cut) > 0} {
          lappend beyond [sta_pin [lindex $load 0]]
          lappend across [lindex $load $axis]
        }
      }
      if {![llength $beyond]} {
        break
      }
      set other [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load [expr {3 - $axis}]}]] / [llength $loads]}]
      set at [expr {$axis == 1 ? [list $cut $other] : [list $other $cut]}]
      incr ::branch_serial
      set inst [insert_buffer -net [$stage_net getName] -load_pins $beyond -buffer_cell [[[$driver getInst] getMaster] getName] \
        -location $at -buffer_name clkbuf_branch_$::branch_serial -net_name clknet_branch_$::branch_serial]
      set stage_net [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]
      incr stages
    }
    puts [format "branch %s: buffers over %.0f x %.0f um, %d repeaters" [$net getName] $span_x $span_y $stages]
    incr count
  }
  return $count
}
set branch_serial 0

# Strip roots
# Each strip half's root, beside the core_clk port, feeds the half's tree
# over a chain of repeaters at most strip_chain_spacing_um apart, along the
# north margin and down the strip; the chain is lengthened until the half's
# latest leaf is within strip_tolerance_ps of the target. Balanced on its
# mean, the east strip's south end came 57 ps late (runs/signoff_top_r3.rst);
# pad_early_leaves brings the half's early leaves up afterwards.
proc balance_strips {target} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [core_clock_pins]
  foreach {side net} $::strip_nets {
    if {![dict exists $groups $side] || [llength [dict get $groups $side]] != [dict get $::strip_count $side]} {
      error "strip $side: not every register is clocked after the tree"
    }
  }
  foreach {side net} $::strip_nets {
    set root [$block findInst clkbuf_strip_$side]
    set root_net [[$root findITerm Y] getNet]
    # The tree builder's repair may have put wire buffers between the root
    # and the strip's tree (across a partition): they go, and the chain
    # below takes their place.
    set removed 0
    while 1 {
      set loads {}
      foreach iterm [$root_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set next [[lindex $loads 0] getInst]
      set next_net [[$next findITerm Y] getNet]
      set fanout 0
      foreach iterm [$next_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr fanout
        }
      }
      if {$fanout != 1 || ![string match wire* [$next getName]]} {
        break
      }
      foreach iterm [$next_net getITerms] {
        if {![$iterm isOutputSignal]} {
          set after $iterm
        }
      }
      $after disconnect
      odb::dbInst_destroy $next
      odb::dbNet_destroy $next_net
      $after connect $root_net
      incr removed
    }
    if {$removed} {
      puts "strip $side: $removed wire buffers of the tree builder removed between the root and the strip's tree"
      estimate_parasitics -placement
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [location_um $root] x0 y0
    lassign [location_um [[lindex $loads 0] getInst]] x1 y1
    set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    set count [expr {max(0, int(ceil([path_length $path] / $::strip_chain_spacing_um)) - 1)}]
    set chain {}
    if {$count} {
      set chain [insert_chain $root_net $loads $path $count $::strip_chain_buffer clkbuf_strip_${side}_chain 0]
    }
    set pins [dict get $groups $side]
    set added 0
    set step $::strip_step_ps
    set previous {}
    while 1 {
      estimate_parasitics -placement
      lassign [leaf_arrivals $pins] mean latest
      set short [expr {$target - $latest}]
      puts [format "strip %s: %.0f um, %d repeaters, mean arrival %.1f ps, latest leaf %.1f ps, target %.1f ps" \
        $side [path_length $path] [llength $chain] $mean $latest $target]
      # The step is what the last delay buffer gave; one more is added only
      # if the latest leaf then stays within strip_tolerance_ps of the target.
      if {$previous ne ""} {
        set step [expr {$latest - $previous}]
      }
      set previous $latest
      if {$short < $step - $::strip_tolerance_ps || $added >= $::strip_max_buffers} {
        break
      }
      incr added
      if {![llength $chain]} {
        set chain [insert_chain $root_net $loads $path 1 $::delay_buffer clkbuf_strip_${side}_chain 0]
      } else {
        set chain [lengthen_chain $chain $path 0 $::delay_buffer clkbuf_strip_${side}_delay$added]
      }
    }
    if {$short < -$::strip_tolerance_ps} {
      puts [format "note: strip %s arrives %.1f ps after the target" $side [expr {-$short}]]
    }
  }
}

# Mean arrival of pins at SS and the latest of their leaves' mean
# arrivals, in ps
proc leaf_arrivals {pins} {
  set leaves [dict create]
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  set latest -inf
  dict for {leaf leaf_pins} $leaves {
    set latest [expr {max($latest, [mean_arrival $leaf_pins])}]
  }
  return [list [mean_arrival $pins] $latest]
}

# Partitions
# Mean insertion of core_clk inside the partition at a corner, in ps: the
# midpoint of the minimum and maximum clock tree path of its timing view.
proc view_insertion {corner} {
  set key [expr {$corner eq "ss" ? "LIB_SS_FILES" : "LIB_FF_FILES"}]
  set view [lsearch -inline -glob $::env($key) */pimc_part_*.lib]
  if {$view eq ""} {
    error "no timing view of pimc_part in $key"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view: time unit is not 1ps"
  }
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "$view: no pin core_clk"
  }
  set end [string first {pin(} $text [expr {$start + 5}]]
  set section [string range $text $start $end]
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $section -> value]} {
      error "$view: no ${kind}_clock_tree_path on core_clk"
    }
    set $kind $value
  }
  return [expr {($min + $max) / 2.0}]
}

# Partition clock pins off the tree: each pin gets a chain of strong
# repeaters, at most strip_chain_spacing_um apart, from a root beside the
# core_clk port, down from the north margin and along the channel between
# the partition rows, the last a pin buffer just outside the partition's
# edge. Sets ::partition_chains and ::partition_paths.
proc feed_partitions {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core_net [$block findNet core_clk]
  set port [[$block findBTerm core_clk] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
  set root [odb::dbInst_create $block [$db findMaster $::strip_buffer] clkbuf_partitions]
  $root setLocation $port_x [expr {$port_y - 10 * [$block getDbUnitsPerMicron]}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_clk_partitions]
  $net setSigType CLOCK
  [$root findITerm A] connect $core_net
  [$root findITerm Y] connect $net
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pimc_part"} {
      set iterm [$inst findITerm core_clk]
      $iterm disconnect
      $iterm connect $net
      lappend pins $iterm
    }
  }
  set ::partition_chains [dict create]
  set ::partition_paths [dict create]
  lassign [location_um $root] rx ry
  foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok px py
    set box [$inst getBBox]
    # The pin buffer stands just outside the partition's edge at the pin.
    set bx [expr {abs($px - [$box xMax]) < abs($px - [$box xMin]) ? [to_um $px] + 0.5 : [to_um $px] - 2.5}]
    set path [list [list $rx $ry] [list $rx [to_um $py]] [list $bx [to_um $py]]]
    set count [expr {max(1, int(ceil([path_length $path] / $::strip_chain_spacing_um)))}]
    set chain [insert_chain $net [list $iterm] $path $count $::strip_chain_buffer clkbuf_[$inst getName]_core_clk 1]
    [lindex $chain end] swapMaster [$db findMaster $::pin_buffer]
    dict set ::partition_chains [$inst getName] $chain
    dict set ::partition_paths [$inst getName] $path
  }
}

# Latest of the partitions' registers at SS (pin plus view), in ps
proc partition_arrival {} {
  set inside [view_insertion ss]
  set latest 0.0
  foreach name [dict keys $::partition_chains] {
    set latest [expr {max($latest, [arrival_ss [get_pins $name/core_clk]] + $inside)}]
  }
  return $latest
}

proc balance_partitions {} {
  set inside [dict create ss [view_insertion ss] ff [view_insertion ff]]
  for {set round 0} {$round <= $::partition_max_buffers} {incr round} {
    estimate_parasitics -placement
    set pins [core_register_clock_pins]
    set target [dict create ss [mean_arrival $pins ss] ff [mean_arrival $pins ff]]
    set short_any 0
    dict for {name chain} $::partition_chains {
      set path [dict get $::partition_paths $name]
      set lengthen [expr {$round < $::partition_max_buffers}]
      set figures {}
      set late 0.0
      foreach corner {ss ff} {
        set at [arrival_ss [get_pins $name/core_clk] $corner]
        set short [expr {[dict get $target $corner] - $at - [dict get $inside $corner]}]
        lappend figures [format "%s pin %.1f ps + view %.1f ps, top registers %.1f ps" [string toupper $corner] \
          $at [dict get $inside $corner] [dict get $target $corner]]
        # One more buffer may leave the partition late by half a buffer at most.
        if {$short < [dict get $::partition_step_ps $corner] / 2} {
          set lengthen 0
        }
        set late [expr {max($late, -$short)}]
      }
      puts [format "partition %s: %.0f um, %d buffers, %s" $name [path_length $path] [llength $chain] [join $figures {; }]]
      if {$lengthen} {
        dict set ::partition_chains $name [lengthen_chain $chain $path 1 $::chain_buffer \
          clkbuf_${name}_core_clk_delay$round]
        set short_any 1
      } elseif {$late >= $::partition_tolerance_ps} {
        puts [format "note: partition %s is clocked up to %.1f ps after the top's registers" $name $late]
      }
    }
    if {!$short_any} {
      break
    }
  }
}

proc cts_after_tree {} {
  set block [ord::get_db_block]
  # The tree builder takes the strip roots as macro sinks of core_clk, and
  # has left one of them unconnected (one sink fewer in its own count): such
  # a root joins the core_clk port's net, and the chain below brings its
  # strip to the others.
  set core_net [$block findNet core_clk]
  foreach {side net} $::strip_nets {
    set root_input [[$block findInst clkbuf_strip_$side] findITerm A]
    set was [$root_input getNet]
    if {$was ne $core_net} {
      if {$was ne "NULL"} {
        $root_input disconnect
      }
      $root_input connect $core_net
      puts "strip $side: root moved to the core_clk port's net from [expr {$was eq "NULL" ? "none" : [$was getName]}]"
    }
  }
  feed_partitions
  set_propagated_clock [all_clocks]
  split_long_leaves
  repeat_long_branches
  estimate_parasitics -placement
  set groups [core_clock_pins]
  set others [mean_arrival [dict get $groups ""]]
  set partitions [partition_arrival]
  set target [expr {max($others, $partitions)}]
  puts [format "core_clk target %.1f ps at SS: top registers outside the strips %.1f ps, latest partition at its shortest feed %.1f ps" \
    $target $others $partitions]
  delay_register_tree $target
  balance_strips $target
  pad_early_leaves $target
  balance_partitions
}

# Register tree delay
# Where the partitions set the target, the register tree's root gets delay
# buffers at its input until the top's registers outside the strips are
# within half a buffer of it: one chain for all of them, in place of a pad
# at every leaf.
proc delay_register_tree {target} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[$block findNet core_clk] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [string match clkbuf_strip_* $name] || $name eq "clkbuf_partitions"} {
      continue
    }
    lappend loads $iterm
  }
  if {![llength $loads]} {
    error "core_clk: no register tree on the port's net"
  }
  set pins [lmap iterm $loads {sta_pin $iterm}]
  lassign [location_um [[lindex $loads 0] getInst]] x y
  set added 0
  while 1 {
    estimate_parasitics -placement
    set others [mean_arrival [dict get [core_clock_pins] ""]]
    puts [format "register tree: %d delay buffers at its root, top registers outside the strips %.1f ps, target %.1f ps" \
      $added $others $target]
    if {$target - $others < [dict get $::partition_step_ps ss] / 2 || $added >= $::strip_max_buffers} {
      break
    }
    incr added
    set inst [insert_buffer -net core_clk -load_pins $pins -buffer_cell $::chain_buffer \
      -location [list $x $y] -buffer_name clkbuf_tree_delay$added -net_name clknet_tree_delay$added]
    set pins [list [sta_pin [[sta::sta_to_db_inst $inst] findITerm A]]]
  }
}

# Early leaves
# After the strips are matched, a leaf buffer whose registers arrive more than
# leaf_tolerance_ps before the target gets delay buffers at its input, up to
# the target. Only early leaves move. Two passes: the first
# sizes the chains from a nominal buffer delay, the second from what the
# first measured.
proc pad_early_leaves {target} {
  set block [ord::get_db_block]
  set step_ps 18.0
  set serial 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set pins [core_register_clock_pins]
    set leaves [dict create]
    foreach pin $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "core_clk register pin [get_full_name $pin] is not driven by a clock buffer"
      }
      dict lappend leaves [[$driver getInst] getName] $pin
    }
    set padded 0
    set added 0
    dict for {leaf leaf_pins} $leaves {
      set short [expr {$target - [mean_arrival $leaf_pins]}]
      if {$short < $::leaf_tolerance_ps} {
        continue
      }
      set count [expr {int(round($short / $step_ps))}]
      set input [[$block findInst $leaf] findITerm A]
      for {set i 0} {$i < $count} {incr i} {
        incr serial
        insert_buffer -net [[$input getNet] getName] -load_pins [get_pins $leaf/A] \
          -buffer_cell $::leaf_buffer -buffer_name clkbuf_pad_$serial -net_name clknet_pad_$serial
      }
      incr padded
      incr added $count
    }
    puts [format "early leaves, pass %d: mean %.1f ps, target %.1f ps, %d leaves padded with %d buffers" \
      $pass [mean_arrival $pins] $target $padded $added]
    if {!$added} {
      break
    }
  }
}

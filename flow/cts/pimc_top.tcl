# Clock tree hooks of the top, sourced by flow/cts/cts.tcl
#
# The port registers of the transmit and cleaned streams sit in 10 um strips
# along the west and east die edges, across a partition from the central
# column. Built as one register tree, the east strip was reached over a
# detour round the north-east partition: its registers came 150 to 170 ps
# after the central ones at SS (runs/cts_top_r1.rst), and registers on port
# paths must lie near the mean arrival. Each strip therefore gets a tree of
# its own, rooted at a buffer beside the core_clk port, and after the tree a
# chain of buffers at that root brings the strip's mean arrival to the mean
# of the other core_clk registers.

set strip_width_um 12.0
set strip_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set strip_tolerance_ps 8.0
set strip_max_buffers 16
set leaf_tolerance_ps 20.0
set leaf_buffer BUFx2_ASAP7_75t_L

proc strip_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {round($::strip_width_um * $dbu)}]
  set strips [dict create west {} east {}]
  foreach iterm [[$block findNet core_clk] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x < [$die xMin] + $width} {
      dict lappend strips west $iterm
    } elseif {$x + [$master getWidth] > [$die xMax] - $width} {
      dict lappend strips east $iterm
    }
  }
  return $strips
}

proc cts_before_tree {} {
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

# Mean of the earliest and latest rising arrival at a set of clock pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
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

proc cts_after_tree {} {
  set block [ord::get_db_block]
  # The tree builder takes the strip roots as macro sinks of core_clk, and
  # has left one of them unconnected (one sink fewer in its own count): such
  # a root joins the core_clk port's net, and the delay chain below brings
  # its strip to the others.
  set core_net [$block findNet core_clk]
  foreach {side net} $::strip_nets {
    set root_input [[$block findInst clkbuf_strip_$side] findITerm A]
    if {[$root_input getNet] eq "NULL"} {
      $root_input connect $core_net
      puts "note: strip $side: the tree builder left its root unconnected; joined to the core_clk port's net"
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set groups [core_clock_pins]
  foreach {side net} $::strip_nets {
    if {![dict exists $groups $side] || [llength [dict get $groups $side]] != [dict get $::strip_count $side]} {
      error "strip $side: not every register is clocked after the tree"
    }
  }
  set target [mean_arrival [dict get $groups ""]]
  foreach {side net} $::strip_nets {
    set pins [dict get $groups $side]
    set added 0
    while 1 {
      set mean [mean_arrival $pins]
      set short [expr {$target - $mean}]
      puts [format "strip %s: mean arrival %.1f ps, others %.1f ps, %d delay buffers" $side $mean $target $added]
      if {$short < $::strip_tolerance_ps || $added >= $::strip_max_buffers} {
        break
      }
      # A buffer between the strip's root and its tree
      set root [[$block findInst clkbuf_strip_$side] findITerm Y]
      set root_net [$root getNet]
      incr added
      insert_buffer -net [$root_net getName] -buffer_cell $::delay_buffer \
        -buffer_name clkbuf_strip_${side}_delay$added -net_name core_clk_strip_${side}_delay$added
      estimate_parasitics -placement
    }
    if {$short < -$::strip_tolerance_ps} {
      puts [format "note: strip %s arrives %.1f ps after the other registers" $side [expr {-$short}]]
    }
  }
  pad_early_leaves
}

# Early leaves
# After the strips are matched, a leaf buffer whose registers arrive more than
# leaf_tolerance_ps before the mean of all core_clk registers gets delay
# buffers at its input, up to the mean. Only early leaves move, so the mean
# that the partitions were balanced to moves little. Two passes: the first
# sizes the chains from a nominal buffer delay, the second from what the
# first measured.
proc pad_early_leaves {} {
  set block [ord::get_db_block]
  set step_ps 18.0
  set serial 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set pins [core_register_clock_pins]
    set target [mean_arrival $pins]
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
    puts [format "early leaves, pass %d: mean %.1f ps, %d leaves padded with %d buffers" $pass $target $padded $added]
    if {!$added} {
      break
    }
  }
}

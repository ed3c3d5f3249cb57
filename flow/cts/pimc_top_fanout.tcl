# Distribution trees of the top's static test inputs, sourced by
# flow/cts/pimc_top.tcl
#
# scan_en reaches every scan flop of the top (about 5,000 pins) and
# test_mode the reset synchronizers and clock gates. Both are held by case
# analysis in every sign-off mode, so only their slew, capacitance and
# fanout are judged. Left to repair_design, which buffers on its estimate,
# scan_en came out as a tree of uneven stages: in the first routed tops one
# BUFx24 wire buffer drove 61 scan-enable pins over 77 fF, and 11 of them
# reached 320.2 to 323.4 ps of slew at FF against the limit of 320 ps
# (runs/route_top_r3.rst, runs/signoff_top_r3.rst).
#
# Each net is now built as a planned tree: repair's buffers below the port
# buffer are removed, the loads are cut by location into groups of bounded
# count and extent (halved along the longer side until both bounds hold),
# each group gets a buffer at its centre, and the buffers of one level are
# grouped again for the next, until few enough remain for one root. The
# root stands at their centre and the port buffer reaches it over a chain
# of repeaters. Once the buffers are legalized, a load farther than
# fanout_max_reach_um from its driver gets repeaters. Every stage's load is
# bounded, so its slew is too; the worst slew on its pins is printed.

# Levels, leaf first: the most loads a buffer drives, the largest width plus
# height of their spread in um, and the buffer's cell.
# The last level repeats until the root drives at most its count. In a
# first trial with six buffers of up to 400 um under the root, the root's
# net spanned 483 um and reached 525 ps of slew on its estimate: above the
# leaves each net spans at most about twice the one below.
set fanout_levels {
  {24 40.0 BUFx6f_ASAP7_75t_L}
  {4 90.0 BUFx12f_ASAP7_75t_L}
  {4 180.0 BUFx12f_ASAP7_75t_L}
  {2 360.0 BUFx16f_ASAP7_75t_L}
  {2 800.0 BUFx16f_ASAP7_75t_L}
}
set fanout_root_cell BUFx16f_ASAP7_75t_L
# Above the leaves a load farther than this from its driver gets repeaters:
# in the second trial a net of two loads over 268 um reached 260 ps of slew
# on its estimate, one over 180 um 138 ps.
set fanout_max_reach_um 110.0
set fanout_chain_cell BUFx16f_ASAP7_75t_L
set fanout_chain_spacing_um 90.0

# Loads below net through buffers, as odb ITerms; the buffers and the nets
# they drive are listed in removed_insts and removed_nets (names).
proc buffer_tree_loads {net insts_var nets_var} {
  upvar 1 $insts_var insts $nets_var nets
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && ![$master isSequential]} {
      set out [[$inst findITerm Y] getNet]
      lappend insts [$inst getName]
      if {$out ne "NULL"} {
        lappend nets [$out getName]
        lappend loads {*}[buffer_tree_loads $out insts nets]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of items {pin x y} with at most count items and a width plus
# height of at most span um each, by halving at the median along the
# longer side
proc fanout_groups {items count span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [fanout_groups [lrange $sorted $half end] $count $span]]
}

proc centre {items} {
  set n [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $n}]]
}

# The planned tree of a port's net. The port must have its input buffer.
proc build_fanout_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "$port: expected one input buffer on the port's net"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]

  # Repair's buffers go; every load joins the port buffer's net.
  set insts {}
  set nets {}
  set loads [buffer_tree_loads $root_net insts nets]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach name $insts {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach name $nets {
    odb::dbNet_destroy [$block findNet $name]
  }
  foreach iterm $loads {
    $iterm connect $root_net
  }
  puts [format "%s: %d loads, %d buffers of repair removed" $port [llength $loads] [llength $insts]]
  # The estimator must see the edited nets before insert_buffer works on
  # them (EST-0104 otherwise).
  estimate_parasitics -placement

  # Levels, leaf first. Buffers and nets are made in the database directly:
  # insert_buffer times the design again after every buffer.
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend items [list $iterm [to_um $x] [to_um $y]]
  }
  set level 0
  set serial 0
  set root_count [lindex $::fanout_levels end 0]
  while {[llength $items] > $root_count} {
    lassign [lindex $::fanout_levels [expr {min($level, [llength $::fanout_levels] - 1)}]] count span cell
    incr level
    set groups [fanout_groups $items $count $span]
    # A level that would give every load a buffer of its own is skipped.
    if {[llength $groups] == [llength $items]} {
      if {$level >= [llength $::fanout_levels]} {
        error "$port: the last level does not reduce the number of loads"
      }
      continue
    }
    set master [$db findMaster $cell]
    set next {}
    foreach group $groups {
      incr serial
      lassign [centre $group] x y
      set buffer [odb::dbInst_create $block $master ${port}_tree_$serial]
      $buffer setLocation [to_dbu $x] [to_dbu $y]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${port}_tree_net$serial]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    puts [format "%s: level %d, %d buffers (%s) of at most %d loads within %.0f um" \
      $port $level [llength $groups] $cell $count $span]
    set items $next
  }
  estimate_parasitics -placement

  # Root at the centre of the last level, fed from the port buffer over a
  # chain of repeaters
  lassign [centre $items] x y
  set root [insert_buffer -net [$root_net getName] -load_pins [lmap item $items {sta_pin [lindex $item 0]}] \
    -buffer_cell $::fanout_root_cell -location [list $x $y] \
    -buffer_name ${port}_tree_root -net_name ${port}_tree_root_net]
  set root_input [[sta::sta_to_db_inst $root] findITerm A]
  lassign [location_um $port_buffer] px py
  set path [list [list $px $py] [list $x $py] [list $x $y]]
  set chain_count [expr {max(0, int(ceil([path_length $path] / $::fanout_chain_spacing_um)) - 1)}]
  if {$chain_count} {
    insert_chain $root_net [list $root_input] $path $chain_count $::fanout_chain_cell ${port}_tree_chain 0
  }
  puts [format "%s: root at %.0f, %.0f um for %d buffers, %.0f um from the port buffer over %d repeaters" \
    $port $x $y [llength $items] [path_length $path] $chain_count]
}

# Repeaters towards a tree's far loads, once the tree's buffers are legalized
# (a group's centre can fall on a partition, and its buffer then moves out)
proc repeat_fanout_reach {port} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set repeated 0
  foreach net [$block getNets] {
    if {![string match ${port}_tree_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [location_um [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [location_um [$iterm getInst]] lx ly
      set path [list [list $dx $dy] [list $lx $dy] [list $lx $ly]]
      set count [expr {int(ceil([path_length $path] / $::fanout_max_reach_um)) - 1}]
      if {$count > 0} {
        incr repeated
        insert_chain $net [list $iterm] $path $count $::fanout_chain_cell ${port}_tree_reach$repeated 0
      }
    }
  }
  puts "$port: $repeated loads farther than $::fanout_max_reach_um um from their driver given repeaters"
}

# Worst slew on a tree's pins, over SS and FF
proc report_fanout_tree {port} {
  set block [ord::get_db_block]
  set pins {}
  set stack {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend stack [$iterm getInst]
  }
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend pins [sta_pin $iterm]
      if {[string match ${port}_tree_* [[$iterm getInst] getName]]} {
        lappend stack [$iterm getInst]
      }
    }
  }
  set worst 0.0
  set where ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $rf max]]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  puts [format "%s: worst slew %.1f ps at %s over %d pins of the tree, SS and FF" $port $worst $where [llength $pins]]
}

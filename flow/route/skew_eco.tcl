# Port skew ECO on the routed database, in sessions
# Sign-off holds the core_clk arrival at every register on a port path within
# PORT_SKEW_PCT of the period of the mean arrival at all of the level's
# core_clk registers, at each corner. The
# tree stage balances the strips on placement estimates; after routing, the
# first top of release 1.2 had 3 west-strip registers 48.2 ps after the mean
# at SS against 47.05 (release_top_r1), on a leaf behind one of the tree
# stage's pad buffers (pad_early_leaves in flow/cts/pimc_top.tcl).
#
# SKEW_ECO_STEP=check extracts the database, times it at SS and FF and lists
# in 6_eco_skew_pads.txt the pad buffers to take out: for each leaf whose
# port registers come more than PORT_SKEW_MARGIN_PS inside the limit after
# the mean, the pads nearest the leaf, until their delay brings the latest
# register 10 ps inside that target; a pad is left in where taking it out
# would bring any register under it earlier than the same target before the
# mean. With nothing to take out it copies the database unchanged.
# SKEW_ECO_STEP=repair reads the database afresh, joins each listed pad's
# loads to its input net, deletes the pad, routes the joined nets again
# globally and then every net in detail (flow/route/reroute.tcl).
# SKEW_ECO_STEP=report times the result again for the log.
# The timing ECO that follows repairs any setup or hold this moves.
source flow/cts/setup.tcl
source flow/route/extraction.tcl
source flow/route/reroute.tcl
# The tree stage's procedures, for its choice of the core_clk registers
source flow/cts/pimc_top.tcl
set block [ord::get_db_block]
set spef $::env(REPORT_DIR)/6_eco_skew.spef
set pad_list $::env(REPORT_DIR)/6_eco_skew_pads.txt
set step $::env(SKEW_ECO_STEP)
set margin_ps $::env(PORT_SKEW_MARGIN_PS)
set corners {ss ff}

proc sta_pin_of {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "skew eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Arrival of core_clk's rising edge at a pin, in ps, at each corner: the mean
# of its early and late arrival, as sign-off measures it
proc arrivals_ps {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set times {}
  foreach corner $::corners {
    if {![dict exists $found core_clk $corner]} {
      error "skew eco: no core_clk arrival at $corner at [get_full_name $pin]"
    }
    dict set times $corner [expr {[dict get $found core_clk $corner] * 1e12}]
  }
  return $times
}

# Clock pins of the top's core_clk registers on port paths: the registers
# that the SDC's core_clk-timed inputs reach and that reach its core_clk-timed
# outputs ($core_inputs and $core_outputs, and the scan ports of the chains
# that $chain_clocks gives core_clk). scan_en is left out: every sign-off
# mode holds it by case analysis. On release_top_r1's routed top this gave
# sign-off's 404 port registers; the inputs without the scan ports gave 397.
# The partitions and register files are left out, as the tree stage leaves
# them out of the strips' balance.
proc port_register_pins {} {
  foreach name {core_inputs core_outputs chain_clocks} {
    if {![info exists ::$name]} {
      error "skew eco: the SDC sets no $name"
    }
  }
  set inputs {}
  foreach port $::core_inputs {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set outputs $::core_outputs
  set chain 0
  foreach clock $::chain_clocks {
    if {$clock eq "core_clk"} {
      lappend inputs {*}[get_ports "scan_in\[$chain\]"]
      lappend outputs {*}[get_ports "scan_out\[$chain\]"]
    }
    incr chain
  }
  # Pins are named INSTANCE/PIN; ports have no hierarchy separator.
  set instances [dict create]
  foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name $object]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set instances [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set pins {}
  foreach pin [core_register_clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $instances [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "skew eco: no core_clk register on a port path"
  }
  return $pins
}

# Port registers' arrivals, and the mean arrival at each corner, taken as
# sign-off takes it (the reference of the SDC's at_mean_arrival) over every
# core_clk flop of the level, not over the port registers alone: on
# release_top_r1 at FF sign-off's mean was 249.8 ps over 3,787 clock pins,
# against 238.7 over the 404 port registers. Sign-off lists the clock pins
# of flops only; the count here is logged beside its.
proc measure {} {
  set pins [port_register_pins]
  set times [dict create]
  foreach pin $pins {
    dict set times $pin [arrivals_ps $pin]
  }
  set flops [core_register_clock_pins]
  set sums [dict create ss 0.0 ff 0.0]
  foreach pin $flops {
    set pin_times [arrivals_ps $pin]
    foreach corner $::corners {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $pin_times $corner]}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [llength $flops]}}]
  puts "skew eco: mean over [llength $flops] core_clk registers"
  set period_ps [expr {[get_property [get_clocks core_clk] period]}]
  set limit_ps [expr {$period_ps * $::env(PORT_SKEW_PCT) / 100.0}]
  return [list $times $means $limit_ps]
}

proc report_skew {label times means limit_ps} {
  foreach corner $::corners {
    set mean [dict get $means $corner]
    set latest -inf
    set earliest inf
    set latest_pin ""
    set over 0
    dict for {pin pin_times} $times {
      set time [dict get $pin_times $corner]
      if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      set earliest [expr {min($earliest, $time)}]
      if {abs($time - $mean) > $limit_ps} {
        incr over
      }
    }
    puts [format "skew eco: %s: %s: %d port registers, mean %.1f ps, %+.1f to %+.1f ps of it (latest %s), limit %.2f ps, %d over" \
      $label $corner [dict size $times] $mean [expr {$earliest - $mean}] [expr {$latest - $mean}] $latest_pin $limit_ps $over]
  }
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Registers clocked through a net, down through its buffers (odb
# instances), by the tree stage's buffer_tree_loads
proc registers_below {net} {
  set buffers {}
  set nets {}
  set found {}
  foreach iterm [buffer_tree_loads $net buffers nets] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

if {$step in {check report}} {
  extract_and_read $spef
  sta::worst_slack_cmd max
  lassign [measure] times means limit_ps
  set target_ps [expr {$limit_ps - $margin_ps}]
  report_skew [expr {$step eq "check" ? "routed" : "after repair"}] $times $means $limit_ps
  if {$step eq "report"} {
    exit 0
  }
  # Late leaves: each leaf buffer's worst lateness over the target
  set late [dict create]
  dict for {pin pin_times} $times {
    foreach corner $corners {
      set excess [expr {[dict get $pin_times $corner] - [dict get $means $corner] - $target_ps}]
      if {$excess <= 0} {
        continue
      }
      set leaf [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq "NULL"} {
        error "skew eco: [get_full_name $pin] has no clock driver"
      }
      set name [$leaf getName]
      set need [expr {$excess + 10.0}]
      if {![dict exists $late $name $corner] || [dict get $late $name $corner] < $need} {
        dict set late $name $corner $need
      }
    }
  }
  # Arrival of each register by name, for the early side of a removal
  set by_name [dict create]
  dict for {pin pin_times} $times {
    dict set by_name [[[sta::sta_to_db_pin $pin] getInst] getName] $pin_times
  }
  set pads {}
  set unmended {}
  dict for {name needs} $late {
    set leaf [$block findInst $name]
    set net [[$leaf findITerm A] getNet]
    set gained [dict create ss 0.0 ff 0.0]
    set chosen {}
    while 1 {
      set enough 1
      dict for {corner need} $needs {
        if {[dict get $gained $corner] < $need} {
          set enough 0
        }
      }
      if {$enough} {
        break
      }
      set pad [driver_inst $net]
      if {$pad eq "NULL" || ![string match clkbuf_pad_* [$pad getName]]} {
        break
      }
      set input [[$pad findITerm A] getNet]
      set delays [dict create]
      set in_times [arrivals_ps [sta_pin_of [$pad findITerm A]]]
      set out_times [arrivals_ps [sta_pin_of [$pad findITerm Y]]]
      foreach corner $corners {
        dict set delays $corner [expr {[dict get $out_times $corner] - [dict get $in_times $corner]}]
      }
      # Every port register under the pad moves with it.
      set too_early 0
      foreach inst [registers_below $net] {
        if {![dict exists $by_name [$inst getName]]} {
          continue
        }
        foreach corner $corners {
          set moved [expr {[dict get $by_name [$inst getName] $corner] - [dict get $gained $corner] - [dict get $delays $corner]}]
          if {$moved < [dict get $means $corner] - $target_ps} {
            set too_early 1
          }
        }
      }
      if {$too_early} {
        break
      }
      lappend chosen [$pad getName]
      foreach corner $corners {
        dict set gained $corner [expr {[dict get $gained $corner] + [dict get $delays $corner]}]
      }
      set net $input
    }
    if {[llength $chosen]} {
      lappend pads {*}$chosen
      puts [format "skew eco: leaf %s late by up to %s ps: pads %s out, %.1f ps earlier at SS and %.1f at FF" \
        $name [join [dict values $needs] /] [join $chosen {, }] [dict get $gained ss] [dict get $gained ff]]
    } else {
      lappend unmended $name
      puts "skew eco: leaf $name late, with no pad that can come out"
    }
  }
  set pads [lsort -unique $pads]
  set file [open $pad_list w]
  foreach pad $pads {
    puts $file $pad
  }
  close $file
  set figures [format "%d late leaves, %d pads to take out, %d leaves without a remedy" \
    [dict size $late] [llength $pads] [llength $unmended]]
  end_check "skew eco" [llength $pads] $figures
}
if {$step ne "repair"} {
  error "SKEW_ECO_STEP must be check, repair or report"
}

# Pads of the check
set file [open $pad_list]
set pads [split [string trim [read $file]] "\n"]
close $file
if {![llength $pads]} {
  error "skew eco: the check listed no pad to take out"
}

start_incremental_global_route

set changed [dict create]
foreach name $pads {
  set pad [$block findInst $name]
  if {$pad eq "NULL" || ![string match clkbuf_pad_* $name]} {
    error "skew eco: pad $name of the check is not in the database"
  }
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "skew eco: pad $name is not connected on both sides"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  dict unset changed [$output getName]
  odb::dbNet_destroy $output
  dict set changed [$input getName] $input
  puts "skew eco: $name out, [llength $loads] loads on [$input getName]"
}
puts "skew eco: [dict size $changed] nets routed again globally"
route_after_edits eco_skew
write_db $::env(RESULT)

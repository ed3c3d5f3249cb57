# Netlist and chain lengths of a routed database for the shift simulation
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Nets named after a port are renamed; the database is not written back.
source flow/route/port_net_names.tcl
rename_port_named_nets
# Filler cells carry no logic.
write_verilog -remove_cells {FILLER*} $::env(NETLIST)

# Walk each chain
# A flop output also feeds logic, and repair may have put buffers or
# inverters on it, so every step searches the buffer tree below a net for
# the one SI pin (or the scan_out port) that continues the chain.
proc chain_sinks {net inversions end} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[chain_sinks $next $inversions $end]
      }
    } elseif {[regexp {^INV} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[chain_sinks $next [expr {$inversions + 1}] $end]
      }
    }
  }
  return $found
}

set limit [llength [$block getInsts]]
set out [open $::env(CHAINS_FILE) w]
foreach number $::env(CHAINS) {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$number\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  while {1} {
    set sinks [chain_sinks $net $inversions "scan_out\[$number\]"]
    if {[llength $sinks] != 1} {
      error "chain $number has [llength $sinks] continuations after $flops flops, at net [$net getName]"
    }
    lassign [lindex $sinks 0] kind item inversions
    if {$kind eq "port"} {
      break
    }
    incr flops
    incr inversions
    if {$flops > $limit} {
      error "chain $number runs in a loop"
    }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $number stops at an unconnected QN after $flops flops"
    }
  }
  puts $out "$number $flops $inversions"
  puts "chain $number: $flops flops, $inversions inversions"
}
close $out

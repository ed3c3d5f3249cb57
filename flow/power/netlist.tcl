# Netlist of a stage's database for the workload simulation
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Nets named after a port are renamed; the database is not written back.
source flow/route/port_net_names.tcl
rename_port_named_nets

# Physical-only cells
# Taps, fillers and decaps have no signal pin, so they have no Liberty
# function to simulate and no activity to take.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
puts "physical-only masters left out: [join $physical]"
write_verilog -remove_cells $physical $::env(NETLIST)

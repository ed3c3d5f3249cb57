# Nets named after a port
# When repair buffers an output port, the driver side keeps the port's name
# (scan_out[20] at the top). write_verilog prints that name unescaped, so in
# Verilog it shorts to the port bit. Such a net is renamed NAME_driver before
# a netlist is written.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
      puts "note: net [$net getName] is not its port's net, renamed [$net getName]_driver"
      $net rename "[$net getName]_driver"
    }
  }
}

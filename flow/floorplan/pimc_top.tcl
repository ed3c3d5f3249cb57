# Top outline around four partitions, keep-out, delay-line memories and pins

set part_master [$db findMaster pimc_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Outline
# Two columns of partitions with the central column between them. The central
# column is the 70 um keep-out plus 20 um on each side for the column's own
# logic beside it. The edge strips hold the transmit and cleaned-stream port
# registers, and the south and north margins the lane and scan wiring.
set strip 10.0
set central 110.0
set channel 10.8
set margin 10.8
set die_width [expr {ceil((2 * ($strip + $part_width) + $central) / 0.432) * 0.432}]
set die_height [expr {ceil((2 * ($margin + $part_height) + $channel) / 4.32) * 4.32}]
puts [format "Top: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $part_width $part_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.972 1.080 [expr {$die_width - 0.972}] [expr {$die_height - 1.080}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
# The east copies are mirrored so that their core-side edge faces the central
# column as well.
set west_x $strip
set east_x [expr {$die_width - $strip - $part_width}]
set south_y $margin
set north_y [expr {$margin + $part_height + $channel}]
foreach {name x y orient} [list \
    u_part0 $west_x $south_y R0 \
    u_part1 $west_x $north_y R0 \
    u_part2 $east_x $south_y MY \
    u_part3 $east_x $north_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Keep-out of the lane PLL
# No cells and no wires of any layer, the supply grid included.
set keepout_width 70.0
set keepout_height 40.0
set keepout_x0 [expr {round(($die_width - $keepout_width) / 2 / 0.054) * 0.054}]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set box [lmap value [list $keepout_x0 0 $keepout_x1 $keepout_height] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# Rows are split at the keep-out, so that taps, end caps and rails stay out.
lassign $box keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] >= $keepout_top || [$bounds xMax] <= $keepout_left || [$bounds xMin] >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set left [$bounds xMin]
  set right [expr {$left + int(ceil(($keepout_right - $left) / double($pitch))) * $pitch}]
  set west_sites [expr {($keepout_left - $left) / $pitch}]
  set east_sites [expr {([$bounds xMax] - $right) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$bounds yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $right $y $orient HORIZONTAL $east_sites $pitch
}

# Delay-line memories
# Two facing pairs of columns, two memories high, above the keep-out. In each
# pair the west column is mirrored, so that both pin edges open onto the lane
# of logic between them, where the read registers and the crossbar go.
set memories [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
set master [$db findMaster fakeregfile_128x64]
set memory_width [expr {[$master getWidth] / double($dbu)}]
set memory_height [expr {[$master getHeight] / double($dbu)}]
set lane 20.0
set back 4.32
set gap 4.32
set bank_width [expr {4 * $memory_width + 2 * $lane + $back}]
set bank_height [expr {2 * $memory_height + $gap}]
set bank_x [expr {$die_width / 2 - $bank_width / 2}]
set bank_y [expr {($keepout_height + $die_height - $bank_height) / 2}]
set columns [list \
  $bank_x MY \
  [expr {$bank_x + $memory_width + $lane}] R0 \
  [expr {$bank_x + 2 * $memory_width + $lane + $back}] MY \
  [expr {$bank_x + 3 * $memory_width + 2 * $lane + $back}] R0]
set index 0
foreach name $memories {
  set column [expr {$index / 2}]
  set x [lindex $columns [expr {2 * $column}]]
  set orient [lindex $columns [expr {2 * $column + 1}]]
  set y [expr {$bank_y + ($index % 2) * ($memory_height + $gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr index
}

# Transmit pins on the west edge, cleaned streams on the east edge
set west {}
for {set stream 0} {$stream < 4} {incr stream} {
  lappend west {*}[lrange [bus_bits tx_tdata 128] [expr {32 * $stream}] [expr {32 * $stream + 31}]]
  lappend west "tx_tvalid\[$stream\]"
}
place_edge_pins $west west M4 5.0 [expr {$die_height - 5.0}]
set east {}
for {set branch 0} {$branch < 8} {incr branch} {
  lappend east {*}[lrange [bus_bits clean_tdata 256] [expr {32 * $branch}] [expr {32 * $branch + 31}]]
  lappend east "clean_tvalid\[$branch\]"
}
place_edge_pins $east east M4 5.0 [expr {$die_height - 5.0}]

# North edge, over the central column
# Scan pins of the west partitions on the west side, of the east ones on the
# east side, and the clock in the middle.
set scan_in [bus_bits scan_in 21]
set scan_out [bus_bits scan_out 21]
set north [concat [lrange $scan_in 0 7] [lrange $scan_out 0 7]]
lappend north {*}[bus_bits ring_in_data 8] ring_in_valid ring_clk ring_rst_n
lappend north {*}[bus_bits ring_out_data 8] ring_out_valid
lappend north {*}[lrange $scan_in 16 20] scan_en core_rst_n core_clk sysref test_mode {*}[lrange $scan_out 16 20]
lappend north {*}[lrange $scan_in 8 15] {*}[lrange $scan_out 8 15]
place_edge_pins $north north M5 [expr {$west_x + $part_width + 2.0}] [expr {$east_x - 2.0}]

# Lane pins on the south edge, in the PHY's order
# Lanes of the north partitions climb over the south ones on M7, the others
# stay on M5.
set order {}
set handle [open flow/phy/pin_order.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $handle
foreach {side from to} [list west 2.0 [expr {$keepout_x0 - 2.0}] east [expr {$keepout_x1 + 2.0}] [expr {$die_width - 2.0}]] {
  set pins [lmap pin $order {
    regexp {^lane_(?:clk|rst_n|data)(\d)} $pin -> lane
    if {($lane < 4) != ($side eq "west")} continue
    set pin
  }]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    regexp {^lane_(?:clk|rst_n|data)(\d)} $pin -> lane
    set layer [expr {$lane % 4 >= 2 ? "M7" : "M5"}]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$from + ($index + 0.5) * $step}] 0] \
      -pin_size {0.032 0.192} -force_to_die_boundary -placed_status
    incr index
  }
}

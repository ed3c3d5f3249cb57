# Abstract of a routed level, with obstructions up to its top routing layer
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# Layers kept under OBS
# The abstract also blocks implant layers and, in the partition, the whole of
# M6, where its supply pins already give every shape. Only routing and cut
# layers up to the top routing layer are kept.
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $::env(TOP_LAYER)] getNumber]
set kept {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] <= $top_number} {
    lappend kept [$layer getName]
  }
}

set source [open $::env(ABSTRACT)]
set result [open $::env(RESULT) w]
set in_obs 0
set keep_layer 1
while {[gets $source line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
    set keep_layer 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
    set keep_layer 1
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $words -> name]} {
    set keep_layer [expr {$name in $kept}]
  }
  if {$keep_layer} {
    puts $result $line
  }
}
close $source
close $result
puts "kept under OBS: $kept"

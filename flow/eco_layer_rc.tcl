# the flow's resistance and capacitance of each layer, which a database read from DEF and LEF lacks
read_db $::env(ECO_BASE_ODB)

set out [open $::env(ECO_LAYER_RC) w]
puts $out "# layer values of [file tail $::env(ECO_BASE_ODB)], written by flow/eco_layer_rc.tcl"
puts $out "set tech \[ord::get_db_tech\]"
set count 0
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if { $type eq "ROUTING" } {
    puts $out [format {set layer [$tech findLayer %s]; $layer setResistance %s; $layer setCapacitance %s; $layer setEdgeCapacitance %s} \
      [$layer getName] [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
    incr count
  } elseif { $type eq "CUT" } {
    puts $out [format {[$tech findLayer %s] setResistance %s} [$layer getName] [$layer getResistance]]
    incr count
  }
}
close $out
puts "eco_layer_rc: $count layers"

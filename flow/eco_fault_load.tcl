
# planted load: a free spare input leaves its tie net for a clock leaf, and both nets lose their wires
set block [ord::get_db_block]
lassign [split $::env(ECO_FAULT_PIN) /] name terminal
set inst [$block findInst $name]
set leaf [$block findNet $::env(ECO_FAULT_LEAF)]
if { $inst eq "NULL" || $leaf eq "NULL" } {
  error "no cell $name or no net $::env(ECO_FAULT_LEAF)"
}
set iterm [$inst findITerm $terminal]
set tie [$iterm getNet]
set held [list $inst [$inst isDoNotTouch] $tie [$tie isDoNotTouch] $leaf [$leaf isDoNotTouch]]
foreach {object flag} $held {
  $object setDoNotTouch 0
}
$iterm disconnect
$iterm connect $leaf
foreach {object flag} $held {
  $object setDoNotTouch $flag
}

set file [open $::env(ECO_FAULT_NETS) w]
foreach net [list $tie $leaf] {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  puts $file [$net getName]
}
close $file

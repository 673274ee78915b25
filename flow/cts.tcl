set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

# clock wires are estimated on M5, where the trunk and the upper levels of the tree run
set_wire_rc -clock -layer M5

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# SRAM clock gates
# the gate in each SRAM wrapper leaves the net while the tree is built and joins the register tree
# afterwards, above a leaf buffer, so that the builder gives the macros no tree of their own,
# clocked far apart from the flops
set ::tce_sram_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  foreach load [$gated_net getITerms] {
    if { [[[$load getInst] getMaster] isBlock] } {
      lappend ::tce_sram_gates [$inst getName]
      $iterm disconnect
      break
    }
  }
}
puts "cts: [llength $::tce_sram_gates] SRAM clock gates taken off clk until the tree is built"

# trunk
# the root buffer sits under the clk pin in the middle of the north edge and drives two halves of
# a binary trunk along the long axis, at the height that splits the sinks evenly; each of the four
# taps then carries the sinks of its quarter of the die, gated branches and the test clock mux
# input included, and the builder balances everything below the taps in one pass
set pin_box [$clock_port getBBox]
set root_x [expr { double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu }]
set root_y [expr { double([$pin_box yMin]) / $dbu - 2.0 }]

set sinks {}
set heights {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]]
  lappend heights [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
}
set heights [lsort -real $heights]
set spine_y [lindex $heights [expr { [llength $heights] / 2 }]]

set trunk_master [[ord::get_db] findMaster $::env(TCE_CLOCK_TRUNK_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(TCE_CLOCK_ROOT_BUFFER)]

proc trunk_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set root_net [trunk_buffer clk_trunk_root $root_master $root_x $root_y $clock_net]
set taps {}
foreach half { 0 1 } {
  set half_x [expr { $die_width * (2 * $half + 1) / 4 }]
  set half_net [trunk_buffer clk_trunk_half_$half $trunk_master $half_x $spine_y $root_net]
  foreach quarter { 0 1 } {
    set tap_x [expr { $die_width * (4 * $half + 2 * $quarter + 1) / 8 }]
    set index [expr { 2 * $half + $quarter }]
    lappend taps [trunk_buffer clk_trunk_tap_$index $trunk_master $tap_x $spine_y $half_net]
  }
}

foreach sink $sinks {
  lassign $sink iterm x
  set index [expr { min(3, max(0, int(floor($x / $die_width * 4)))) }]
  $iterm disconnect
  $iterm connect [lindex $taps $index]
}
foreach tap $taps {
  puts [format "cts: trunk tap %s drives %d sinks" [$tap getName] [expr { [llength [$tap getITerms]] - 1 }]]
}
puts [format "cts: root at %.1f %.1f, spine at height %.1f um" $root_x $root_y $spine_y]

detailed_placement
# the builder buffered the trunk's own nets again (a BUFx8 behind the root and a BUFx12f behind
# one half alone), which put the quarters out of step by up to 30 ps at the slow corner and turned
# their order between the corners; with the nets kept as laid the hold buffers fell from 3,435 to
# 2,576 (runs r18 and r19)
set_dont_touch [get_cells clk_trunk_*]
set_dont_touch [get_nets {clk_trunk_root_net clk_trunk_half_*_net}]

# builder options
# -no_timing keeps the tree balanced: with timing the builder spent skew on the paths it saw
# (127 against 98 ps at the slow corner), which left more failing ends after repair
set ::env(CTS_ARGS) [list -buf_list $::env(TCE_CLOCK_BUFFERS) -max_skew $::env(TCE_CLOCK_MAX_SKEW) \
  -max_slew $::env(TCE_CLOCK_MAX_SLEW) -no_timing]

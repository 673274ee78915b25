# early leaves
# the builder left the leaves of the second trunk tap, its smallest quarter, up to 29 ps ahead of
# the mean register arrival at the slow corner, and those leaves set the early end of the skew in
# the clock budgets; every leaf buffer whose registers arrive more than the threshold ahead of the
# mean gets one more buffer at its input, which delays it by about one stage
set block [ord::get_db_block]
set threshold $::env(TCE_CLOCK_EARLY_LEAF)

set leaves {}
set total 0.0
set count 0
foreach net [$block getNets] {
  set sum 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    # unclocked flops (the spares) have no arrival
    if { ![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6 } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr sinks
  }
  if { $sinks } {
    lappend leaves [list $net [expr { $sum / $sinks }] $sinks]
    set total [expr { $total + $sum }]
    incr count $sinks
  }
}
set mean [expr { $total / $count }]
puts [format "clock_balance: %d leaves, %d registers, mean arrival %.1f ps at the slow corner" \
  [llength $leaves] $count $mean]

set delayed 0
foreach leaf $leaves {
  lassign $leaf net arrival sinks
  if { $arrival >= $mean - $threshold } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  # a gate is delayed at its clock input, which carries its registers alone
  if { $driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
    continue
  }
  set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
  incr delayed
  set name clk_delay_$delayed
  insert_buffer -buffer_cell [lindex $::env(TCE_CLOCK_BUFFERS) end] \
    -load_pins [get_pins [$driver getName]/$input] -buffer_name $name -net_name ${name}_net
  # the command may append a number to the names it is given, so the new net is found at the pin
  [[$driver findITerm $input] getNet] setSigType CLOCK
  puts [format "clock_balance: %s (%d registers) %.1f ps ahead of the mean, delayed by %s" \
    [$net getName] $sinks [expr { $mean - $arrival }] $name]
}

if { $delayed } {
  detailed_placement
}

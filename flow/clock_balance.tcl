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

# late port registers
# the port budgets count from the mean arrival, and registers on port paths must stay within 5% of
# the period of it; where the builder hung their gate or leaf buffer low (r104: the request address
# gate, 39 ps late at sign-off), that driver moves one level up the tree, which takes one buffer
# stage off its registers
estimate_parasitics -placement
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set total 0.0
set count 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
set mean [expr { $total / $count }]

set port_registers [dict create]
foreach pin [get_fanout -from [delete_from_list [all_inputs] [get_ports {clk reg_clk}]] -endpoints_only] {
  dict set port_registers [file dirname [get_full_name $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  dict set port_registers [file dirname [get_full_name $pin]] 1
}

set late_drivers [dict create]
foreach pin $clock_pins {
  set register [file dirname [get_full_name $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if { ![dict exists $port_registers $register] || ![string is double -strict $arrival]
       || $arrival <= $mean + $::env(TCE_CLOCK_LATE_PORT) } {
    continue
  }
  set inst [$block findInst $register]
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" } {
    dict incr late_drivers [$driver getName]
  }
}

set lifted 0
dict for {name registers} $late_drivers {
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if { ![regexp {^(BUF|ICG)} $master] } {
    continue
  }
  set input [$driver findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]]
  set upper ""
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent [$iterm getInst]
      if { [[$parent getMaster] getName] in $::env(TCE_CLOCK_BUFFERS) } {
        set upper [[$parent findITerm A] getNet]
      }
    }
  }
  if { $upper eq "" } {
    continue
  }
  $input disconnect
  $input connect $upper
  incr lifted
  puts [format "clock_balance: %s (%d late port registers) moves up to %s" $name $registers [$upper getName]]
}
puts [format "clock_balance: mean clk arrival %.1f ps, %d drivers of late port registers moved up" $mean $lifted]

# SRAM gate clock points
# an SRAM gate first hangs two levels above its nearest leaf buffer, but leaf buffers sit at
# different depths, so each gate moves to the tree net nearby whose arrival at the slow corner,
# plus the gate's own delay to its macro pin, comes closest to its aim
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(TCE_GATE_REACH) * $dbu }]

proc pin_arrival { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6 } {
    return ""
  }
  return $arrival
}

# tree nets and their arrivals, from clk through the builder's buffers
set candidates {}
set total 0.0
set count 0
set front [list [[$block findBTerm clk] getNet]]
while { [llength $front] } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master in $clock_buffers } {
      set output [[$inst findITerm Y] getNet]
      lappend front $output
      set arrival [pin_arrival [$inst getName]/Y]
      if { $arrival ne "" && ![$output isDoNotTouch] } {
        lassign [$inst getLocation] x y
        lappend candidates [list [$output getName] $arrival $x $y]
      }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] } {
      set arrival [pin_arrival [$inst getName]/CLK]
      if { $arrival ne "" } {
        set total [expr { $total + $arrival }]
        incr count
      }
    }
  }
}
set mean [expr { $total / $count }]
puts [format "gate_balance: %d tree nets, mean register arrival %.1f ps at the slow corner" \
  [llength $candidates] $mean]

# a net takes only a few gates more, since each adds to its load and delay, which the arrivals
# read before the moves do not show (r45 put up to 30 gates on one net and made them 170 ps late)
set added [dict create]
set moved 0
foreach gate_name $::tce_sram_gates {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set clock_arrival [pin_arrival [$gate getName]/CLK]
  set sum 0.0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [[$load getMaster] getName] in $clock_buffers } {
      set load_pin [$load getName]/Y
    } else {
      set load_pin [$load getName]/[[$iterm getMTerm] getName]
    }
    set arrival [pin_arrival $load_pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr loads
    }
  }
  if { $clock_arrival eq "" || !$loads } {
    continue
  }
  set own [expr { $sum / $loads - $clock_arrival }]
  set target [expr { $mean - $own }]

  # the macros are aimed ahead of the mean, since their read paths into the miss decision and the
  # fill gates' enables bind (32 ps late in r47: -106 ps at the slot gates)
  set target [expr { $target - $::env(TCE_MACRO_EARLY) }]

  lassign [$gate getLocation] x y
  set best ""
  set best_error 0
  foreach candidate $candidates {
    lassign $candidate name arrival net_x net_y
    if { abs($net_x - $x) + abs($net_y - $y) > $reach } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || ([dict exists $added $name] && [dict get $added $name] >= $::env(TCE_GATE_NET_LOADS)) } {
      continue
    }
    set error [expr { abs($arrival - $target) }]
    if { $best eq "" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best eq "" || $best eq [$clock_pin getNet] } {
    continue
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr added [$best getName]
  incr moved
  puts [format "gate_balance: %s to %s, %.1f ps from its aim" [$gate getName] [$best getName] $best_error]

  # buffers left without loads go
  while { [llength [$old_net getITerms]] == 1 && ![$old_net isDoNotTouch] } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [[$driver getMaster] getName] ni $clock_buffers } {
      break
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upper
  }
}
puts "gate_balance: $moved gates moved to other tree nets"

# scan chains in clock-tree order
# the chains stitched at global placement hop between leaf buffers whose arrivals differ, and
# in release 1.0 most of those hops took hold buffers (5,191 of 6,375 hops between leaves that
# share no parent, against 61 of 5,868 within one leaf); once the tree stands, the flops are
# taken leaf by leaf in the tree's own order, west to east at every level, and cut into chains
# of equal length, so that a chain leaves a leaf only to the next one
set block [ord::get_db_block]
set chains $::env(TCE_SCAN_CHAINS)

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# flops by leaf, depth first from the clock port
set ordered {}
set under_mux {}
set walked {}
set stack [list [list [[$block findBTerm clk] getNet] 0]]
while { [llength $stack] } {
  lassign [lindex $stack end] net behind_mux
  set stack [lrange $stack 0 end-1]
  set children {}
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [$master findMTerm SI] ne "NULL" } {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend flops [list $x $y $inst]
      }
      continue
    }
    if { ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] && [$inst getName] ne $::tce_clock_mux } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $walked [$output getNet]] } {
        dict set walked [$output getNet] 1
        set mux [expr { $behind_mux || [$inst getName] eq $::tce_clock_mux }]
        lappend children [list $x $y [$output getNet] $mux]
      }
    }
  }
  foreach item [lsort -integer -index 0 $flops] {
    lappend ordered [lindex $item 2]
    if { $behind_mux } {
      dict set under_mux [lindex $item 2] 1
    }
  }
  # the stack takes the easternmost child first, so the westernmost is walked first
  foreach item [lsort -integer -decreasing -index 0 $children] {
    lappend stack [list [lindex $item 2] [lindex $item 3]]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
    incr scan_flops
  }
}
if { [llength $ordered] != $scan_flops } {
  error "scan_order: the clock tree reaches [llength $ordered] of $scan_flops scan flops"
}

# chain ends
# each scan port may sit behind a port buffer, whose net then carries the chain
set entries {}
set exits {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [scan_repeater [[lindex $loads 0] getInst]] } {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      break
    }
  }
  lappend entries $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [scan_driver [$port getNet]]
  if { $driver ne "" && [scan_repeater [$driver getInst]] } {
    lappend exits [[$driver getInst] findITerm A]
  } else {
    lappend exits $port
  }
}

# cut into chains
# each chain starts on a core-clock flop: a register-port flop heads none, because it is
# clocked behind the test clock mux and missed hold from scan_in in shift mode
set per_chain [expr { double([llength $ordered]) / $chains }]
set members_of {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { int(round($chain * $per_chain)) }]
  set last [expr { int(round(($chain + 1) * $per_chain)) - 1 }]
  set members [lrange $ordered $first $last]
  set index 0
  while { $index < [llength $members] && [dict exists $under_mux [lindex $members $index]] } {
    incr index
  }
  if { $index == [llength $members] } {
    error "scan_order: chain $chain holds register-port flops alone"
  }
  if { $index > 0 } {
    set head [lindex $members $index]
    set members [linsert [lreplace $members $index $index] 0 $head]
    puts "scan_order: [$head getName] heads chain $chain ahead of $index register-port flops"
  }
  lappend members_of $members
}

# stitching
# a flop shifts from the QN of the one before it; repeaters left without loads are removed
foreach members $members_of {
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
}
set hops [dict create same 0 sibling 0 apart 0]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set previous [lindex $entries $chain]
  set previous_leaf ""
  foreach inst [lindex $members_of $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if { $previous_leaf ne "" } {
      if { $leaf eq $previous_leaf } {
        dict incr hops same
      } else {
        set parents {}
        foreach clock_net [list $leaf $previous_leaf] {
          set parent ""
          set driver [scan_driver $clock_net]
          if { $driver ne "" } {
            foreach input [[$driver getInst] getITerms] {
              if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK" } {
                set parent [$input getNet]
              }
            }
          }
          lappend parents $parent
        }
        if { [lindex $parents 0] ne "" && [lindex $parents 0] eq [lindex $parents 1] } {
          dict incr hops sibling
        } else {
          dict incr hops apart
        }
      }
    }
    set previous_leaf $leaf
  }
  set exit [lindex $exits $chain]
  $exit disconnect
  $exit connect $previous
  puts [format "scan_order: chain %2d holds %d flops" $chain [llength [lindex $members_of $chain]]]
}
puts [format "scan_order: hops within a leaf %d, between sibling leaves %d, between other leaves %d" \
  [dict get $hops same] [dict get $hops sibling] [dict get $hops apart]]

set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![scan_repeater $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || [$output getSigType] eq "CLOCK" } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts "scan_order: $removed repeaters without loads removed"

set left 0
foreach inst $ordered {
  set shift_in [[$inst findITerm SI] getNet]
  if { $shift_in eq "NULL" || $shift_in eq [[$inst findITerm QN] getNet] } {
    incr left
  }
}
if { $left } {
  error "scan_order: $left flops shift from nothing or from their own output"
}

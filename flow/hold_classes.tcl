source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/modes.tcl

load_design 6_final.odb 6_final.sdc
load_modes
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]

proc is_repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc leaf_of { inst } {
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" } {
    return ""
  }
  return [$pin getNet]
}

proc leaf_parent { leaf } {
  if { $leaf eq "" || $leaf eq "NULL" } {
    return ""
  }
  set driver [net_driver $leaf]
  if { $driver eq "" } {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# cells that the ECO stage added
set eco_added {}
set eco_list $::env(REPORTS_DIR)/5_4_eco_added.txt
if { ![file exists $eco_list] } {
  error "hold_classes: no list of the cells that the ECO stage added ($eco_list)"
}
set handle [open $eco_list]
foreach name [split [read $handle] "\n"] {
  if { $name ne "" } {
    dict set eco_added $name 1
  }
}
close $handle

proc module_of { inst } {
  if { $inst eq "" } {
    return port
  }
  set name [$inst getName]
  regsub {\.[^.]*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# a flop-to-flop hold path by the clock leaves of its ends: the launching register's leaf
# against the first flop that the buffer feeds, as for the scan hops below
proc pair_kind { start ends } {
  if { $start eq "" || [llength $ends] == 0 || [$start findITerm CLK] eq "NULL" } {
    return other
  }
  set launch [leaf_of $start]
  set capture [leaf_of [lindex $ends 0]]
  if { $launch eq $capture } {
    return same
  }
  set launch_root [leaf_parent $launch]
  if { $launch_root ne "" && $launch_root eq [leaf_parent $capture] } {
    return sibling
  }
  return apart
}

# hold buffers by the ends they feed
set flop_pairs [dict create]
set classes [dict create scan 0 flop 0 macro 0 port 0 eco 0]
set masters [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  if { [dict exists $eco_added [$inst getName]] } {
    dict incr classes eco
    continue
  }
  set front [list [[$inst findITerm Y] getNet]]
  set ends {}
  set flop_ends {}
  while { [llength $front] } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_repeater $load] } {
        lappend front [[$load findITerm Y] getNet]
      } elseif { [[$load getMaster] isBlock] } {
        lappend ends macro
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend ends scan
      } else {
        lappend ends flop
        lappend flop_ends $load
      }
    }
    if { [llength [$net getBTerms]] } {
      lappend ends port
    }
  }
  if { "macro" in $ends } {
    dict incr classes macro
  } elseif { "flop" in $ends } {
    dict incr classes flop
    set driver [net_driver [[$inst findITerm A] getNet]]
    while { $driver ne "" && [is_repeater [$driver getInst]] } {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set start ""
    if { $driver ne "" } {
      set start [$driver getInst]
    }
    dict incr flop_pairs "[pair_kind $start $flop_ends] [module_of $start] -> [module_of [lindex $flop_ends 0]]"
  } elseif { "port" in $ends } {
    dict incr classes port
  } elseif { "scan" in $ends } {
    dict incr classes scan
  } else {
    error "hold_classes: [$inst getName] feeds no end"
  }
}
set total 0
dict for { class count } $classes {
  incr total $count
  puts [format "hold: class %-5s %6d buffers" $class $count]
}
puts [format "hold: total %d buffers" $total]
dict for { master count } $masters {
  puts [format "hold: master %-24s %6d" $master $count]
}

set pairs {}
dict for { pair count } $flop_pairs {
  lappend pairs [list $count $pair]
}
foreach item [lrange [lsort -integer -decreasing -index 0 $pairs] 0 24] {
  puts [format "hold: flop pair %5d %s" {*}$item]
}

# scan hops by the clock leaves of their two ends
set hops [dict create]
foreach inst [$block getInsts] {
  set shift_in [$inst findITerm SI]
  if { $shift_in eq "NULL" } {
    continue
  }
  set buffers 0
  set driver [net_driver [$shift_in getNet]]
  while { $driver ne "" && [is_repeater [$driver getInst]] } {
    incr buffers
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver eq "" } {
    set kind port
  } else {
    set launch_leaf [leaf_of [$driver getInst]]
    set capture_leaf [leaf_of $inst]
    if { $launch_leaf eq $capture_leaf } {
      set kind same
    } else {
      set launch_root [leaf_parent $launch_leaf]
      set capture_root [leaf_parent $capture_leaf]
      if { $launch_root ne "" && $launch_root eq $capture_root } {
        set kind sibling
      } else {
        set kind apart
      }
    }
  }
  dict incr hops "$kind hops"
  dict incr hops "$kind buffers" $buffers
  if { $buffers } {
    dict incr hops "$kind buffered"
  }
}
foreach kind { same sibling apart port } {
  foreach what { hops buffered buffers } {
    if { ![dict exists $hops "$kind $what"] } {
      dict set hops "$kind $what" 0
    }
  }
  puts [format "hold: scan hops %-7s %6d, %6d with buffers, %6d buffers" $kind \
    [dict get $hops "$kind hops"] [dict get $hops "$kind buffered"] [dict get $hops "$kind buffers"]]
}

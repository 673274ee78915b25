set block [ord::get_db_block]
set chains $::env(TCE_SCAN_CHAINS)

# scan flops in loops from the west edge
# the flops are cut by height into bands of equal count, one band a chain; each chain runs
# east through the lower half of its band and back west through the upper half, so that
# both of its ends lie near the scan ports on the west edge
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if { [llength $flops] < 2 * $chains } {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr { double([llength $flops]) / $chains }]
set ordered {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { int(round($chain * $per_chain)) }]
  set last [expr { int(round(($chain + 1) * $per_chain)) - 1 }]
  set middle [expr { ($first + $last + 1) / 2 }]
  set outward [lsort -integer -index 0 [lrange $flops $first [expr { $middle - 1 }]]]
  set homeward [lsort -integer -decreasing -index 0 [lrange $flops $middle $last]]
  set members {}
  foreach item [concat $outward $homeward] {
    lappend members [lindex $item 2]
  }
  lappend ordered $members
}

# chain heads
# a chain starts on a flop of the core clock; a register-port flop first in its chain is clocked
# behind the test clock mux, so in shift mode it missed hold from scan_in by 30 ps, and the
# buffers that would mend that broke the functional bound on the same input
proc behind_clock_mux { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [expr { ![string match ICG* [[[$iterm getInst] getMaster] getName]] }]
    }
  }
  return 0
}

set heads {}
foreach members $ordered {
  set index 0
  while { $index < [llength $members] && [behind_clock_mux [lindex $members $index]] } {
    incr index
  }
  if { $index > 0 && $index < [llength $members] } {
    set head [lindex $members $index]
    set members [linsert [lreplace $members $index $index] 0 $head]
    puts "scan_stitch: [$head getName] heads its chain ahead of $index register-port flops"
  }
  lappend heads $members
}
set ordered $heads

proc port_net { bterm name } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# stitching
# each flop shifts from the QN of the one before it, so a chain inverts at every stage;
# the tie cells that held scan_out low are removed with their nets
for { set chain 0 } { $chain < $chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [port_net $scan_in "scan_in_$chain"]

  set members [lindex $ordered $chain]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tied [$scan_out getNet]
  if { $tied ne "NULL" } {
    $scan_out disconnect
    set drivers [$tied getITerms]
    if { [llength $drivers] == 1 && [llength [$tied getBTerms]] == 0 } {
      set tie [[lindex $drivers 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $previous
  puts [format "scan_stitch: chain %2d holds %d flops" $chain [llength $members]]
}

# no flop may still shift its own output
set left 0
foreach item $flops {
  set inst [lindex $item 2]
  if { [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet] } {
    incr left
  }
}
if { $left } {
  error "scan_stitch: $left flops still shift their own output"
}

source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffers [concat $::env(TCE_CLOCK_BUFFERS) $::env(TCE_CLOCK_TRUNK_BUFFER) $::env(TCE_CLOCK_ROOT_BUFFER)]

# register-port tree
# the builder stops at the test clock mux, whose output clocks the register-port half, so the
# net behind it gets a tree of its own; the mux is the first cell after reg_clk's buffers
set net [[$block findBTerm reg_clk] getNet]
set mux ""
while { $mux eq "" } {
  set next ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] in $clock_buffers } {
        set next [[$inst findITerm Y] getNet]
      } else {
        set mux $inst
      }
    }
  }
  if { $mux eq "" && $next eq "" } {
    error "post_cts: reg_clk reaches no clock mux"
  }
  if { $next ne "" } {
    set net $next
  }
}
set mux_output ""
foreach iterm [$mux getITerms] {
  if { [$iterm isOutputSignal] } {
    set mux_output [$iterm getNet]
  }
}
puts "post_cts: register-port tree behind [$mux getName] on [$mux_output getName]"
clock_tree_synthesis -clk_nets [list [$mux_output getName]] -buf_list $::env(TCE_CLOCK_BUFFERS) \
  -max_slew $::env(TCE_CLOCK_MAX_SLEW) -no_timing

# leaves of the register tree
# nets that drive flops and are reached from clk through clock buffers alone, so that no
# macro ends up behind a clock gate
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
while { [llength $front] } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] in $clock_buffers } {
      lappend front [[$inst findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops } {
    lappend leaves $net
  }
}

proc nearest_leaf { leaves x y } {
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set span [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $nearest eq "" || $span < $distance } {
          set nearest [$driver getInst]
          set distance $span
        }
      }
    }
  }
  return [list $nearest $distance]
}

# SRAM clock gates
# each SRAM gate hangs on a net of the register tree above the leaf buffer nearest to it, and each
# macro clock pin behind it gets a buffer of its own beside the pin; a macro clock pin loads 25 fF,
# and with one BUFx8 for both pins of a macro the macros came 40 ps after their flops at the slow
# corner, which cost hold buffers into the macros and setup out of them; the gate adds its own delay
# ahead of that buffer, so it joins the tree TCE_MACRO_GATE_LEVEL levels above the leaf buffer
set macro_master [[ord::get_db] findMaster [lindex $::env(TCE_CLOCK_BUFFERS) 0]]
foreach gate_name $::tce_sram_gates {
  set gate [$block findInst $gate_name]

  # the placer left some gates beside their enable logic, up to 40 fF of wire away from the
  # macro, which made the macro clock 170 ps late (run r42); each gate goes beside its macro pin
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
      $gate setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      break
    }
  }
  lassign [$gate getLocation] x y
  lassign [nearest_leaf $leaves $x $y] nearest distance
  set parent [[$nearest findITerm A] getNet]
  for { set level 1 } { $level < $::env(TCE_MACRO_GATE_LEVEL) } { incr level } {
    set upper ""
    foreach iterm [$parent getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers } {
        set upper [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if { $upper eq "" } {
      break
    }
    set parent $upper
  }
  [$gate findITerm CLK] connect $parent
  puts [format "post_cts: %s joins %s, near %s, %.1f um away" $gate_name [$parent getName] \
    [$nearest getName] [expr { double($distance) / $dbu }]]

  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set name clk_macro_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} [$inst getName] ""] _]_$pin_name
    set buffer [odb::dbInst_create $block $macro_master $name]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "post_cts: $name clocks [$inst getName]/$pin_name behind $gate_name"
  }
}

detailed_placement

set ::tce_clock_mux [$mux getName]
source $::env(PROJECT_DIR)/flow/scan_order.tcl

# port budgets against the built tree, in both modes
load_modes
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/gate_balance.tcl
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
estimate_parasitics -placement
stage_report cts

source $::env(TCE_REPAIR_SETTINGS)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
stage_report post_cts_repair

set paths_file $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 30 -format end >> $paths_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $paths_file

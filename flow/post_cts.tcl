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

# SRAM clock pins
# each macro clock pin gets a buffer of its own beside it, on the same parent net as the nearest
# leaf buffer, so the macro is clocked with the flops around it; a macro clock pin loads 25 fF,
# and with one BUFx8 for both pins of a macro the macros came 40 ps after their flops at the slow
# corner, which cost hold buffers into the macros and setup out of them, so each pin takes the
# strongest buffer of the list
set macro_master [[ord::get_db] findMaster [lindex $::env(TCE_CLOCK_BUFFERS) 0]]
foreach pin $::tce_sram_clock_pins {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm $pin_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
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
  set parent [[$nearest findITerm A] getNet]
  set name clk_macro_[regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} $inst_name ""] _]_$pin_name
  set buffer [odb::dbInst_create $block $macro_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  puts [format "post_cts: %s clocks %s/%s beside %s, %.1f um from it" $name $inst_name $pin_name \
    [$nearest getName] [expr { double($distance) / $dbu }]]
}
detailed_placement

set ::tce_clock_mux [$mux getName]
source $::env(PROJECT_DIR)/flow/scan_order.tcl

# port budgets against the built tree, in both modes
load_modes
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
estimate_parasitics -placement
stage_report cts

repair_timing_helper
detailed_placement
estimate_parasitics -placement
stage_report post_cts_repair

set paths_file $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 30 -format end >> $paths_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $paths_file

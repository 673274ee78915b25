foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_def $::env(LAYOUT_DEF)

# the port budgets follow the built tree, which the constraints see through this variable
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend illegal "$name unplaced"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts "result macros [expr { $macros > 0 && [llength $illegal] == 0 }] $macros macros, [llength $illegal] illegal[expr { [llength $illegal] ? ": [join [lrange $illegal 0 4] {; }]" : {} }]"

# supplies
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "result supply [expr { $supply_pins > 0 && [llength $unconnected] == 0 }] $supply_pins supply pins, [llength $unconnected] not on a supply net of their kind[expr { [llength $unconnected] ? ": [join [lrange $unconnected 0 4] {, }]" : {} }]"

# slack
set mode $::env(MODE)
foreach { check corner side } { setup slow max hold fast min } {
  set slack [sta::worst_slack -$side -scene $corner]
  set total [sta::total_negative_slack -$side -scene $corner]
  puts [format "result %s/%s %d worst %.1f ps, total %.1f ps at the %s corner" \
    $check $mode [expr { $slack >= 0 }] $slack $total $corner]
}

# worst paths, for the log
report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scene fast -group_path_count 3 -format full_clock_expanded

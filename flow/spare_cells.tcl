set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents, west to east
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L
set members {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  buf   BUFx2_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L 1
}

# grid pitch, and the reach from every row point to a group centre
# the reach stays 2 um inside the 25 um that the check allows, since the points lie 1 um apart
set pitch 30.0
set reach 23.0

set group_width [[$db findMaster $tie_master] getWidth]
foreach { kind master_name count } $members {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "spare_cells: no master $master_name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $master_name] } {
      error "spare_cells: $master_name is on the don't-use list ($pattern)"
    }
  }
  set group_width [expr { $group_width + $count * [$master getWidth] }]
}

# free spans by row
# macros lie outside the rows already; a group also keeps off the taps, the blockages and the
# pin escapes, while the reach is measured wherever logic may go, the soft blockages included
proc overlap { a_low a_high b_low b_high } {
  return [expr { $a_low < $b_high && $b_low < $a_high }]
}

proc spans { box boxes } {
  set cuts {}
  foreach item $boxes {
    lassign $item x1 y1 x2 y2
    if { [overlap [$box yMin] [$box yMax] $y1 $y2] && [overlap [$box xMin] [$box xMax] $x1 $x2] } {
      lappend cuts [list $x1 $x2]
    }
  }
  set free {}
  set x [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if { $x1 > $x } {
      lappend free [list $x $x1]
    }
    set x [expr { max($x, $x2) }]
  }
  if { $x < [$box xMax] } {
    lappend free [list $x [$box xMax]]
  }
  return $free
}

set blocked {}
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$blockage isSoft] } {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [[$row getSite] getWidth] [$row getOrient] \
    [spans $box $blocked] [spans $box $hard]]
}

# legal spot nearest a point
# the group starts on a site, lies in one row and fits in a free span of it
proc nearest_spot { rows group_width x y } {
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row y_low y_high origin site orient free
    set dy [expr { abs(($y_low + $y_high) / 2.0 - $y) }]
    if { $dy >= $best_distance } {
      continue
    }
    foreach span $free {
      lassign $span low high
      set first [expr { $origin + int(ceil(double($low - $origin) / $site)) * $site }]
      set last [expr { $origin + int(floor(double($high - $group_width - $origin) / $site)) * $site }]
      if { $last < $first } {
        continue
      }
      set start [expr { $origin + int(round(($x - $group_width / 2.0 - $origin) / $site)) * $site }]
      set start [expr { min(max($start, $first), $last) }]
      set distance [expr { hypot($start + $group_width / 2.0 - $x, $dy) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $start $y_low $orient]
      }
    }
  }
  return $best
}

# grid over the core
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set columns [expr { int(ceil($core_width / $pitch)) }]
set grid_rows [expr { int(ceil($core_height / $pitch)) }]
set step_x [expr { [$core dx] / double($columns) }]
set step_y [expr { [$core dy] / double($grid_rows) }]

set spots {}
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + ($column + 0.5) * $step_x }]
    set y [expr { [$core yMin] + ($row + 0.5) * $step_y }]
    set spot [nearest_spot $rows $group_width $x $y]
    if { $spot eq "" } {
      error "spare_cells: no free span for grid point $column $row"
    }
    lassign $spot start y_low orient

    # points inside one macro can land in the same channel, where one group serves them all
    set neighbour ""
    foreach other $spots {
      lassign $other other_column other_row other_start other_y
      if { hypot($other_start - $start, $other_y - $y_low) < $pitch * $dbu / 2.0 } {
        set neighbour [format "%d %d" $other_column $other_row]
      }
    }
    if { $neighbour ne "" } {
      puts [format "spare_cells: grid point %d %d lands beside the group of point %s, left out" $column $row $neighbour]
      continue
    }
    lappend spots [list $column $row $start $y_low $orient]
  }
}

# reach over every row
set far 0
set worst 0.0
foreach row $rows {
  lassign $row y_low y_high - - - - open
  foreach span $open {
    lassign $span low high
    for { set x $low } { $x <= $high } { incr x $dbu } {
      set nearest inf
      foreach spot $spots {
        lassign $spot - - start spot_y
        set nearest [expr { min($nearest, hypot($start + $group_width / 2.0 - $x, $spot_y - $y_low)) }]
      }
      set worst [expr { max($worst, $nearest) }]
      if { $nearest > $reach * $dbu } {
        incr far
      }
    }
  }
}
if { $far } {
  error [format "spare_cells: %d row points lie more than %.1f um from every group (worst %.1f um)" \
    $far $reach [expr { $worst / $dbu }]]
}

# groups
set tie [$db findMaster $tie_master]
set created {}
foreach spot $spots {
  lassign $spot column row x y orient
  set group [format "spare_g%02d_%02d" $column $row]

  set low_net [odb::dbNet_create $block ${group}_low]
  set tie_inst [odb::dbInst_create $block $tie ${group}_tielo]
  $tie_inst setOrient $orient
  $tie_inst setLocation $x $y
  $tie_inst setPlacementStatus FIRM
  [$tie_inst findITerm $tie_pin] connect $low_net
  lappend created $tie_inst
  set x [expr { $x + [$tie getWidth] }]

  foreach { kind master_name count } $members {
    set master [$db findMaster $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low_net
        }
      }
      lappend created $inst
      set x [expr { $x + [$master getWidth] }]
    }
  }
}
global_connect

# the repairs and the tree must leave the groups as they are
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts [format "spare_cells: %d groups of %d cells on a %d x %d grid, pitch %.2f x %.2f um, %.1f um2" \
  [llength $spots] [expr { [llength $created] / [llength $spots] }] $columns $grid_rows \
  [expr { $step_x / $dbu }] [expr { $step_y / $dbu }] $area]
puts [format "spare_cells: every row point lies within %.1f um of a group" [expr { $worst / $dbu }]]
foreach spot $spots {
  lassign $spot column row x y orient
  puts [format "spare_cells: spare_g%02d_%02d at %.3f %.3f %s" $column $row \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orient]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { double([$core xMin]) / $dbu }]
set core_lly [expr { double([$core yMin]) / $dbu }]
set core_urx [expr { double([$core xMax]) / $dbu }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

proc macros_of { master_name { path * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr { double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macro_height { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr { double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# macros by function
set keys    [macros_of fakeregfile_64x64 *key*]
set pending [macros_of fakeregfile_64x64 *pend*]
set tags    [macros_of fakeram7_64x28]
set data    [macros_of fakeram_256x64]
set holding [macros_of fakeram7_64x256]

foreach { group count } [list keys 2 pending 1 tags 4 data 8 holding 2] {
  if { [llength [set $group]] != $count } {
    error "macros: expected $count $group macros, found [llength [set $group]]: [set $group]"
  }
}
set all_macros [concat $keys $pending $tags $data $holding]
if { [llength [find_macros]] != [llength $all_macros] } {
  error "macros: the design holds [llength [find_macros]] macros, the floorplan places [llength $all_macros]"
}

# the pins of every shape sit on its west edge, so each pair faces a shared channel:
# the west member is mirrored (MY) and the east one upright (R0)
set pairs [list \
  [list [lindex $keys 0] [lindex $keys 1]] \
  [list $pending $tags] \
  [lrange $data 0 1] \
  [lrange $data 2 3] \
  [lrange $data 4 5] \
  [lrange $data 6 7] \
  $holding]

# channel width
# backs of neighbouring pairs abut, and the free width is shared out between the channels
set macro_row 0.0
foreach pair $pairs {
  foreach side $pair {
    set macro_row [expr { $macro_row + [macro_width [lindex $side 0]] }]
  }
}
set free [expr { $core_urx - $core_llx - $macro_row }]
set channel [expr { floor($free / [llength $pairs] / $site_width) * $site_width }]
if { $channel < $::env(TCE_MIN_CHANNEL) } {
  error [format "macros: channels of %.2f um are under the %.2f um minimum; the core is too narrow" \
    $channel $::env(TCE_MIN_CHANNEL)]
}
puts [format "macros: row of %.2f um in a core of %.2f um, channels of %.2f um" \
  $macro_row [expr { $core_urx - $core_llx }] $channel]

# placement, west to east against the south edge
# the last channel takes the rounding so that the holding buffer ends flush with the east edge;
# stacked macros stand a gap apart, because the lowest M4 pins of the address-tag macros lie on
# their bottom edge and the router's access to them broke the spacing to the obstruction below
set gap $::env(TCE_STACK_GAP)
set x $core_llx
set channels {}
foreach pair $pairs {
  lassign $pair west east
  set west_width [macro_width [lindex $west 0]]
  set east_width [macro_width [lindex $east 0]]
  set y $core_lly
  foreach name $west {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set y [expr { $y + [macro_height $name] + $gap }]
  }
  set channel_x [expr { $x + $west_width }]
  if { $pair eq [lindex $pairs end] } {
    set east_x [expr { $core_urx - $east_width }]
  } else {
    set east_x [expr { $channel_x + $channel }]
  }
  set y $core_lly
  foreach name $east {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    set y [expr { $y + [macro_height $name] + $gap }]
  }
  set height [expr { max(([macro_height [lindex $west 0]] + $gap) * [llength $west], \
    ([macro_height [lindex $east 0]] + $gap) * [llength $east]) - $gap }]
  lappend channels [list $channel_x $east_x $height]
  set x [expr { $east_x + $east_width }]
}

foreach name $all_macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# narrow channels
# a channel too narrow for logic keeps its room for the router and for the buffers that
# repair puts at the macro pins: the global placer leaves it empty, legalization may use it
foreach item $channels {
  lassign $item x1 x2 height
  if { $x2 - $x1 >= $::env(TCE_NARROW_CHANNEL) } {
    continue
  }
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x1 * $dbu) }] [expr { round($core_lly * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round(($core_lly + $height) * $dbu) }]]
  $blockage setSoft
  puts [format "macros: soft blockage over the %.2f um channel at x %.2f" [expr { $x2 - $x1 }] $x1]
}

# pin escapes
# in a wide channel a strip along each pin edge stays free of logic in global placement, because
# the global router overflowed there on the macros' M4 pin exits once the channel filled up
set escape $::env(TCE_PIN_ESCAPE)
foreach item $channels {
  lassign $item x1 x2 height
  if { $x2 - $x1 < $::env(TCE_NARROW_CHANNEL) } {
    continue
  }
  foreach { from to } [list $x1 [expr { $x1 + $escape }] [expr { $x2 - $escape }] $x2] {
    set blockage [odb::dbBlockage_create $block \
      [expr { round($from * $dbu) }] [expr { round($core_lly * $dbu) }] \
      [expr { round($to * $dbu) }] [expr { round(($core_lly + $height) * $dbu) }]]
    $blockage setSoft
  }
  puts [format "macros: %.2f um pin escapes in the %.2f um channel at x %.2f" $escape [expr { $x2 - $x1 }] $x1]
}

foreach name $all_macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %-40s %-18s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

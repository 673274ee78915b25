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
# backs of neighbouring pairs abut, and the free width is shared out between the channels by the
# square root of the macro pins that face each one; with even shares the holding-buffer channel
# (1,046 pins against 282 for a tag-data pair) overflowed in global routing, and shares by the
# pin count itself left 11.1 um tag-data channels whose pin edges overflowed instead
proc signal_pins { name } {
  set count 0
  foreach mterm [[[[ord::get_db_block] findInst $name] getMaster] getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      incr count
    }
  }
  return $count
}

set macro_row 0.0
set pin_weight 0.0
set pair_pins {}
foreach pair $pairs {
  set count 0
  foreach side $pair {
    set macro_row [expr { $macro_row + [macro_width [lindex $side 0]] }]
    foreach name $side {
      incr count [signal_pins $name]
    }
  }
  lappend pair_pins $count
  set pin_weight [expr { $pin_weight + sqrt($count) }]
}
set free [expr { $core_urx - $core_llx - $macro_row }]

set channel_widths {}
foreach count $pair_pins {
  set width [expr { floor($free * sqrt($count) / $pin_weight / $site_width) * $site_width }]
  if { $width < $::env(TCE_MIN_CHANNEL) } {
    error [format "macros: a channel of %.2f um for %d pins is under the %.2f um minimum; the core is too narrow" \
      $width $count $::env(TCE_MIN_CHANNEL)]
  }
  lappend channel_widths $width
}
puts [format "macros: row of %.2f um in a core of %.2f um, channels of %s um" \
  $macro_row [expr { $core_urx - $core_llx }] [join [lmap width $channel_widths { format %.2f $width }] " "]]

# placement, west to east against the south edge
# the last channel takes the rounding so that the holding buffer ends flush with the east edge;
# stacked macros stand a gap apart, because the lowest M4 pins of the address-tag macros lie on
# their bottom edge and the router's access to them broke the spacing to the obstruction below
set gap $::env(TCE_STACK_GAP)
set lift $::env(TCE_MACRO_LIFT)
set x $core_llx
set channels {}
foreach pair $pairs channel $channel_widths {
  lassign $pair west east
  set west_width [macro_width [lindex $west 0]]
  set east_width [macro_width [lindex $east 0]]
  set y [expr { $core_lly + $lift }]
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
  set y [expr { $core_lly + $lift }]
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

# routing channel under the row
# the write-back data crosses the tag-data pairs from channel to channel at the south edge, where
# only the die margin and M6 over the macros took it and global routing overflowed; the rows
# under the macros stay free of cells and give it M2 and M4 as well
if { $lift > 0 } {
  foreach name $all_macros {
    set box [[$block findInst $name] getBBox]
    if { [$box yMin] - round($core_lly * $dbu) > round($lift * $dbu) } {
      continue
    }
    odb::dbBlockage_create $block [$box xMin] [expr { round($core_lly * $dbu) }] [$box xMax] [$box yMin]
  }
  puts [format "macros: row lifted %.2f um above the core edge, a routing channel beneath it" $lift]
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

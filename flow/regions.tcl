set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# fill control over the middle of the tag data
# the fill line buffers load from the s_mrd pins at the east end but write all eight
# tag-data macros, so they are held over the tag data to keep the write side short;
# the region is sized for the group alone, because other cells stay out of it
set data_x1 ""
set data_x2 ""
set data_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set box [$inst getBBox]
    set data_x1 [expr { $data_x1 eq "" ? [$box xMin] : min($data_x1, [$box xMin]) }]
    set data_x2 [expr { $data_x2 eq "" ? [$box xMax] : max($data_x2, [$box xMax]) }]
    set data_top [expr { max($data_top, [$box yMax]) }]
  }
}

set members {}
set area 0.0
foreach inst [$block getInsts] {
  if { [string match u_cache.u_fill.* [$inst getName]] } {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set height [expr { [$core yMax] - $data_top }]
set width [expr { round($area / $::env(TCE_REGION_DENSITY) / $height) }]
set x1 [expr { ($data_x1 + $data_x2 - $width) / 2 }]

set region [odb::dbRegion_create $block fill_control]
odb::dbBox_create $region $x1 $data_top [expr { $x1 + $width }] [$core yMax]
set group [odb::dbGroup_create $region fill_control]
foreach inst $members {
  $group addInst $inst
}
puts [format "regions: fill_control holds %d cells in x %.2f to %.2f, y %.2f to %.2f" \
  [llength $members] [expr { double($x1) / $dbu }] [expr { double($x1 + $width) / $dbu }] \
  [expr { double($data_top) / $dbu }] [expr { double([$core yMax]) / $dbu }]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

# pin groups
# each entry is a port pattern, the edge and the stretch of that edge as shares of its length;
# the first pattern that matches a port wins
set plan {
  {^(clk|rst_n)$}   top    0.490 0.510
  {^n_req_}         top    0.060 0.300
  {^n_wv_}          top    0.300 0.380
  {^n_wt_}          top    0.600 0.790
  {^n_rd_}          top    0.790 0.995
  {^s_mreq_}        bottom 0.060 0.280
  {^s_mwd_}         bottom 0.280 0.740
  {^s_mrd_}         bottom 0.760 0.995
  {^reg_}           left   0.000 0.600
  {^(scan_|test_mode$)} left 0.600 1.000
}

# the west edge is free only above the macros at that end
set west_floor 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMin] - [$die xMin] < 20 * $dbu } {
      set west_floor [expr { max($west_floor, double([$box yMax]) / $dbu + 2.0) }]
    }
  }
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$bterm getName]
  set found 0
  foreach { pattern edge begin end } $plan {
    if { [regexp $pattern $name] } {
      dict lappend groups [list $edge $begin $end] $name
      set found 1
      break
    }
  }
  if { !$found } {
    error "pins: port $name belongs to no edge"
  }
}

dict for { place names } $groups {
  lassign $place edge begin end
  if { $edge eq "left" } {
    set span [expr { $die_height - $west_floor }]
    set from [expr { $west_floor + $begin * $span }]
    set to [expr { $west_floor + $end * $span }]
  } else {
    set from [expr { $begin * $die_width }]
    set to [expr { $end * $die_width }]
  }
  set region [format "%s:%.2f-%.2f" $edge $from $to]
  puts "pins: [llength $names] ports on $region"
  set_io_pin_constraint -pin_names $names -region $region
}

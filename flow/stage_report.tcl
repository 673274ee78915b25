# figures of a stage in one block of lines that start with the stage's name
proc stage_report { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # slack by mode and corner
  foreach mode [modes_in_session] {
    foreach corner { slow fast } {
      set scene [scene_name $mode $corner]
      set setup [sta::worst_slack -max -scene $scene]
      set setup_total [sta::total_negative_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      set hold_total [sta::total_negative_slack -min -scene $scene]
      puts [format "%s: %-5s %-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f ps" \
        $stage $mode $corner $setup $setup_total $hold $hold_total]
    }
  }

  # clock latency and skew at the register clock pins, by corner
  foreach corner { slow fast } {
    with_output_to_variable text { report_clock_latency -clocks clk -scenes [scene_name func $corner] }
    if { [regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $text -> early late skew] } {
      puts [format "%s: clk at %-4s insertion %.1f to %.1f ps, skew %.1f ps (derates included)" \
        $stage $corner $early $late $skew]
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: largest clock-pin slew %.1f ps at the slow corner (%s)" $stage $worst_slew $worst_pin]

  # cells and area
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set name [$master getName]
    if { [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name] } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match BUF* $name] } {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  puts [format "%s: %d cells (%d buffers), cell area %.1f um2, utilization %.1f %%" $stage $cells $buffers \
    $cell_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}

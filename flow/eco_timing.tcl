foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)

# the port budgets follow the built tree, which the constraints see through this variable
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_TIMING_OUT) w]
puts $out "session $::env(ECO_TIMING_MODE) $::env(ECO_TIMING_CORNER) [file tail $::env(ECO_TIMING_ODB)]"

# the register that the port budgets count from, which the constraints choose nearest the mean clock arrival
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set reference [at_mean_arrival $clock]
  set pin none
  if { [set index [lsearch $reference -reference_pin]] >= 0 } {
    set pin [get_full_name [lindex $reference [expr { $index + 1 }]]]
  }
  puts $out [list reference $clock $pin]
}

proc record {out kind check group ends} {
  foreach end $ends {
    puts $out [list $kind $check $group [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    if { $kind eq "worst" } {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        puts $out [list pathnet [get_full_name [get_property $pin net]]]
      }
    }
  }
}

# clock sinks: register, macro and clock-gate clock pins
set sinks [get_pins -hierarchical -filter "is_clock == 1" *]
foreach pin $sinks {
  set times [lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    get_property $pin $property
  }]
  puts $out [list sink [get_full_name $pin] [get_full_name [get_property $pin net]] {*}$times]
}

# clock nets, from the clocked sinks back to the ports through every cell input that carries a clock
set queue {}
foreach pin $sinks {
  if {[llength [get_property $pin clocks]]} {
    lappend queue [get_full_name [get_property $pin net]]
  }
}
set seen {}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  puts $out [list clocknet $name]
  foreach driver [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
    foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend queue [get_full_name [get_property $input net]]
      }
    }
  }
}

# worst path of each group
foreach check {max min} {
  with_output_to_variable text { report_checks -path_delay $check -group_path_count 1 -format json }
  foreach group [lsort -unique [regexp -all -inline {"path_group": "[^"]*"} $text]] {
    regexp {"path_group": "([^"]*)"} $group -> group
    record $out worst $check $group [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
  }
}

# release 1.2 worst paths, timed again by their start and end points
if {$::env(ECO_TIMING_PATHS) ne ""} {
  set file [open $::env(ECO_TIMING_PATHS)]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line mode corner check slack start end
    set group [join [lrange $line 6 end]]
    if {$mode ne $::env(ECO_TIMING_MODE) || $corner ne $::env(ECO_TIMING_CORNER)} {
      continue
    }
    set from [get_ports -quiet $start]
    if {![llength $from]} {
      set from [get_pins -quiet $start]
    }
    set to [get_pins -quiet $end]
    if {![llength $to]} {
      set to [get_ports -quiet $end]
    }
    set ends {}
    if {[llength $from] && [llength $to]} {
      set ends [find_timing_paths -from $from -to $to -path_delay $check -path_group [list $group] \
        -group_path_count 1]
    }
    if {[llength $ends]} {
      record $out path $check $group $ends
    } else {
      puts $out [list path $check $group $start $end none]
    }
  }
  close $file
}

# paths through the cells of the change, worst one per endpoint
set names {}
if {$::env(ECO_TIMING_SPARES) ne ""} {
  set file [open $::env(ECO_TIMING_SPARES)]
  set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
  close $file
}
if {[llength $names]} {
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    error "[llength $names] cells of the change listed, [llength $cells] found"
  }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set data {}
  foreach pin [all_registers -data_pins] {
    if {[get_full_name [get_property $pin instance]] in $names} {
      lappend data $pin
    }
  }
  foreach check {max min} {
    record $out new $check through [find_timing_paths -through $outputs -path_delay $check \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $data]} {
      record $out new $check to [find_timing_paths -to $data -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1]
    }
  }
}

puts $out done
close $out

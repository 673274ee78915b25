foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}

# violations of a router report that touch one of the given nets
proc touching { report nets } {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if { [string match "srcs:*" $line] } {
      foreach source [lrange [split $line] 1 end] {
        if { [string match "net:*" $source] && [dict exists $nets [string range $source 4 end]] } {
          incr count
          break
        }
      }
    }
  }
  close $file
  return $count
}

proc drc_count { report } {
  drt::check_drc -output_file $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type*" [string trim $line]] } {
      incr count
    }
  }
  close $file
  return $count
}

# read-back of the spliced DEF, where every net is regular again and its own rules apply
if { [info exists ::env(ECO_CHECK_DEF)] } {
  read_def $::env(ECO_CHECK_DEF)
  set violations [drc_count $::env(ECO_DRC_REPORT)]
  puts "eco_route: final DEF violations $violations"
  if { $violations != 0 } {
    error "eco_route: $violations violations in the final DEF, see $::env(ECO_DRC_REPORT)"
  }
  exit
}

read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# changed nets
set changed [dict create]
set list_file [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $list_file] "\n"] {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco_route: listed net $name is not in the patched DEF"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    error "eco_route: listed net $name is a special or supply net"
  }
  dict set changed $name 1
}
close $list_file
if { [dict size $changed] == 0 } {
  error "eco_route: no changed nets in $::env(ECO_CHANGED_NETS)"
}

set min_layer $::env(ECO_MIN_LAYER)
set max_layer $::env(ECO_MAX_LAYER)
puts "eco_route: layers $min_layer-$max_layer, [dict size $changed] changed nets"

# hold every other net
# each unlisted net becomes special, with its shapes copied one for one as special wires, so the
# routers see them as fixed obstacles. Regular wires would be loaded as routes that may be moved.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set grown 0
set clock_grown 0
set clock_level [[[ord::get_db_tech] findLayer $::env(ECO_CLEAR_FROM)] getRoutingLevel]

# nets of release 1.2's worst paths, which the changed nets keep away from as they do from clock wires
set keep_off [dict create]
if { [info exists ::env(ECO_KEEP_OFF_NETS)] } {
  set list_file [open $::env(ECO_KEEP_OFF_NETS)]
  foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if { $name ne "" && ![string match "#*" $name] } {
      if { [$block findNet $name] eq "NULL" } {
        error "eco_route: kept-off net $name is not in the design"
      }
      dict set keep_off $name 1
    }
  }
  close $list_file
}
set rule_level [[[ord::get_db_tech] findLayer $::env(ECO_RULES_FROM)] getRoutingLevel]
set open_nets {}
set wired {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if { [dict exists $changed $name] } {
    if { $wire ne "NULL" } {
      lappend wired $name
    }
    continue
  }
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open_nets $name
    }
  } else {
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        # a held wire with a wider spacing rule grows by the extra spacing, so that the router keeps that
        # rule's distance from it; the grown copy lives only in this session
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        set grow 0
        if { $rule ne "NULL" && [$layer getRoutingLevel] >= $rule_level } {
          set layer_rule [$rule getLayerRule $layer]
          if { $layer_rule ne "NULL" } {
            set grow [expr { max(0, [$layer_rule getSpacing] - [$layer getSpacing]) }]
          }
        }
        if { $grow > 0 } {
          incr grown
        }
        # held clock wires, and the wires of release 1.2's worst paths, keep the changed nets one track
        # away, so that no new wire runs beside them and adds to their capacitance
        if { ([$net getSigType] eq "CLOCK" || [dict exists $keep_off $name]) && [$layer getRoutingLevel] >= $clock_level } {
          set grow [expr { max($grow, $::env(ECO_CLEAR_TRACKS) * [$layer getPitch]) }]
          incr clock_grown
        }
        odb::dbSBox_create $swire $layer [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
          [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: held $held nets as special wiring ($held_shapes shapes, $grown grown by their spacing rule,\
  $clock_grown shapes of clock nets and of [dict size $keep_off] kept-off nets grown by $::env(ECO_CLEAR_TRACKS) tracks)"

if { [llength $wired] > 0 } {
  error "eco_route: listed nets still carry wiring in the patched DEF: [lrange $wired 0 19]"
}

# an unlisted net with several pins and no wire would stay open in the final DEF
if { [llength $open_nets] > 0 } {
  puts "eco_route: unlisted nets without wiring: [lrange $open_nets 0 19]"
  error "eco_route: [llength $open_nets] unlisted nets with two or more pins have no wiring"
}

# route the changed nets
set_routing_layers -signal $min_layer-$max_layer
global_route -guide_file $::env(ECO_GUIDE) -verbose

set route_args {}
if { [info exists ::env(ECO_DETAILED_ROUTE_ARGS)] } {
  set route_args $::env(ECO_DETAILED_ROUTE_ARGS)
}
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$route_args
# the grown copies of held wires break rules against each other, so only the violations that touch a
# changed net count here; the read-back of the final DEF then checks every net with its true shapes
set violations [touching $::env(ECO_DRC_REPORT) $changed]
puts "eco_route: router violations on changed nets $violations of [drt::detailed_route_num_drvs]"

set design_report [file rootname $::env(ECO_DRC_REPORT)]_design.rpt
drc_count $design_report
set all_violations [touching $design_report $changed]
puts "eco_route: violations on changed nets in the scratch design $all_violations"
if { $violations != 0 || $all_violations != 0 } {
  error "eco_route: routing violations, see $::env(ECO_DRC_REPORT) and $design_report"
}

# every changed net with two or more pins must carry wire
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] > 0 } {
  error "eco_route: unrouted changed nets: $unrouted"
}

write_def $::env(ECO_ROUTED_DEF)

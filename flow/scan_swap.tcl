source $::env(PROJECT_DIR)/flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(TCE_SCAN_ENABLE)]
if { $enable_port eq "NULL" } {
  error "scan_swap: no port $::env(TCE_SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(TCE_SCAN_ENABLE)]
  $enable_port connect $enable_net
}

set swapped 0
set skipped {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set twin [scan_twin [$master getName]]
  if { $twin eq "" } {
    if { [regexp {^(DFF|DHL|DLL)} [$master getName]] } {
      lappend plain "$name ([$master getName])"
    }
    continue
  }
  if { [scan_skipped $name] } {
    lappend skipped $name
    continue
  }
  set twin_master [$db findMaster $twin]
  if { $twin_master eq "NULL" } {
    error "scan_swap: no master $twin"
  }

  # the twin takes the flop's name and nets, so timing constraints on it still apply
  set scan_inst [odb::dbInst_create $block $twin_master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output_net [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # SI takes the flop's own output until the chains are stitched after global placement,
  # which already puts the load of the next chain element on QN
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped to their scan twins"
puts "scan_swap: [llength $skipped] synchronizer flops left as they are"
foreach name $skipped {
  puts "  $name"
}
puts "scan_swap: [llength $plain] flops without a scan twin"
foreach name $plain {
  puts "  $name"
}
if { $swapped == 0 } {
  error "scan_swap: no flop was swapped"
}

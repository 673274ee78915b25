read_db $::env(EQ_LAYOUT_ODB)
set block [ord::get_db_block]

# the scan outputs are not in the reference, so the copy for the check loses them
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# spare cells that a metal change has put to use, one name a line in EQ_KEEP_SPARES
set kept [dict create]
if { [info exists ::env(EQ_KEEP_SPARES)] && $::env(EQ_KEEP_SPARES) ne "" } {
  set list [open $::env(EQ_KEEP_SPARES)]
  foreach line [split [read $list] "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string index $name 0] eq "#" } {
      continue
    }
    if { ![string match spare_* $name] || [$block findInst $name] eq "NULL" } {
      error "netlist.tcl: $name is not a spare cell of the layout"
    }
    dict set kept $name 1
  }
  close $list
  puts [string trim "netlist: [dict size $kept] spare cells kept [dict keys $kept]"]
}

# the spare cells drive nothing and stay out of the compare, with their tie nets
# a tie net stays where a kept cell is on it, and then its tie cell must be kept too
set spare_nets {}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 0
    set users {}
    set dropped_drivers {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { [dict exists $kept $name] } {
        lappend users $name
      } elseif { [$iterm isOutputSignal] && [string match spare_* $name] } {
        lappend dropped_drivers $name
      }
    }
    if { [llength $users] && [llength $dropped_drivers] } {
      error "netlist.tcl: [lsort -unique $users] read [$net getName], whose driver $dropped_drivers is not kept"
    }
    if { [llength $users] == 0 } {
      lappend spare_nets $net
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $kept [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}

# the spare flops of a change take the names of the registers that they hold, so that the checker
# pairs them with the reference's; one "spare name" pair a line in EQ_RENAME
if { [info exists ::env(EQ_RENAME)] && $::env(EQ_RENAME) ne "" } {
  set list [open $::env(EQ_RENAME)]
  set renamed 0
  foreach line [split [read $list] "\n"] {
    if { [llength $line] == 0 } {
      continue
    }
    lassign $line old new
    if { ![dict exists $kept $old] } {
      error "netlist.tcl: $old is not a kept spare cell"
    }
    [$block findInst $old] rename $new
    incr renamed
  }
  close $list
  puts "netlist: $renamed spare flops named after their registers"
}

set taps {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if { [$master getType] eq "CORE_WELLTAP" } {
    lappend taps [$master getName]
  }
}
write_verilog -remove_cells $taps $::env(EQ_NETLIST)

# both modes in one session
# the functional constraints take over the scenes slow and fast that the flow defined, and the
# shift mode gets scenes of its own from the same libraries, so that every repair from the clock
# tree on sees both modes at both corners; the constraints are read afresh at each stage, because
# the port budgets follow the tree and the stage files hold the functional mode alone
proc load_modes { } {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(TCE_SDC_FUNC)
  read_sdc -mode shift $::env(TCE_SDC_SHIFT)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

proc modes_in_session { } {
  set modes {}
  foreach scene [sta::scenes] {
    set mode [sta::scene_mode_name $scene]
    if { $mode ni $modes } {
      lappend modes $mode
    }
  }
  return $modes
}

proc scene_name { mode corner } {
  if { $mode eq "shift" } {
    return shift_$corner
  }
  return $corner
}

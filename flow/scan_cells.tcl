# DFFHQNxN maps to SDFHxN of the same flavour; both have CLK, D and QN
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc scan_skipped { inst_name } {
  foreach pattern $::env(TCE_SCAN_SKIP) {
    if { [string match $pattern $inst_name] } {
      return 1
    }
  }
  return 0
}

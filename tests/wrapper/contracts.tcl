# every access of a wrapper meets its gate open, one cycle on from any state and any inputs
# every register loads at every step here, as s0_new and s0_lookup do in the RTL, so a register behind
# a clock gate that an enable comes to depend on needs a proof of its own
set dir $::env(CONTRACT_DIR)

yosys read_slang -D SYNTHESIS --ignore-assertions --top tce {*}$::env(CONTRACT_SOURCES)
yosys hierarchy -top tce
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys async2sync
yosys setundef -undriven -expose
yosys opt_clean

yosys tee -q -o $dir/wires.txt select -list w:*contract_fault
set handle [open $dir/wires.txt]
set wires [split [string trim [read $handle]] "\n"]
close $handle
if { [llength $wires] == 0 } {
  puts "contract: no wrapper found"
  exit 1
}

set proves {}
set shows {}
foreach wire $wires {
  set name [lindex [split $wire /] end]
  lappend proves -prove $name 0
  lappend shows -show $name
}

# step 1 is any state; the enables are judged at step 2
yosys tee -q -o $dir/sat.txt sat -seq 2 -prove-skip 1 -timeout 900 {*}$shows {*}$proves
set handle [open $dir/sat.txt]
set report [read $handle]
close $handle

if { [string first "SAT proof finished - no model found: SUCCESS!" $report] >= 0 } {
  puts "contract: [llength $wires] wrapper instances, every access with its gate open"
  exit 0
}
foreach line [split $report "\n"] {
  if { [regexp {^\s*2\s+\\(\S+contract_fault)\s+1\s} $line -> name] } {
    puts "contract: fault at $name"
  }
}
puts "contract: not proved"
exit 1

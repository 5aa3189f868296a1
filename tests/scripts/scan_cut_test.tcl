# The flat timing's scan-input cut on the kit's scan flop and on two bad next states
source [file join [file dirname [info script]] .. .. scripts scan_cut.tcl]
set lib [lindex $argv 0]
set failures 0
proc expect {name got want} {
  if {$got != $want} {
    puts "scan_cut_test: FAIL $name: got $got, want $want"
    incr ::failures
  } else {
    puts "scan_cut_test: ok   $name"
  }
}
set found [next_state_of [list $lib] {SDFHx1_ASAP7_75t_R}]
expect "next_state of SDFHx1 found in the Liberty file" [dict exists $found SDFHx1_ASAP7_75t_R] 1
if {[dict exists $found SDFHx1_ASAP7_75t_R]} {
  expect "SDFHx1 ignores SI at SE = 0" [ignores_si [dict get $found SDFHx1_ASAP7_75t_R]] 1
}
expect "a next state that follows SI at SE = 0 is refused" [ignores_si {(!D * !SE) * !SI + (SE * !SI)}] 0
expect "a next state of SI alone is refused" [ignores_si {!SI}] 0
expect "a plain flop's next state is accepted" [ignores_si {!D}] 1
expect "a pin that report_constant reads as 0" [reads_zero "SE 0\n"] 1
expect "a pin that reads 1 is refused" [reads_zero "SE 1\n"] 0
expect "a pin that reads X is refused" [reads_zero "SE X\n"] 0
expect "a pin named ..._0 that reads X is refused" [reads_zero "u_0/SE X\n"] 0
puts "scan_cut_test: $failures failed"
exit [expr {$failures > 0}]

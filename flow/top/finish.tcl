# Top route clean-up, fill and final views
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# Read the edited top at both corners, without constraints while it is routed.
# Routed again in the recovery's own session, the edits ended with 2,236 violations
# on M1 after each call; in a session of its own one call left 40 (run R32).
define_corners slow fast
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_fast_lib]] {
  read_liberty -corner fast $lib
}
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "6_2_eco"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "final"}]
read_db $results/$from.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Count the router's checker's violations
proc route_violations {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Route the nets that the ECO took up, then route on the wires while the count falls.
# The first call may end with more violations than it met: after an ECO of 6,004 cells
# it left 4,375 on M1, which the next call cleared (run R47).
file mkdir $results/reports
set left [route_violations $results/reports/${to}_finish_drc.rpt]
for {set round 1} {$round <= $finish_rounds} {incr round} {
  puts "finish: $left violations, routing (round $round)"
  detailed_route -output_drc $results/reports/${to}_finish_route_drc.rpt -verbose 1
  set before $left
  set left [route_violations $results/reports/${to}_finish_drc.rpt]
  if {$left == 0 || ($round > 1 && $left >= $before)} {
    break
  }
}
puts "finish: $left violations left"

# Mend what the rounds leave, in windows round each marker. The second round of the
# first build with two rounds of repair left 66, round the west through-bus fence's
# north-west corner (run R67).
if {$left > 0} {
  set left [mend_route]
  puts "finish: $left violations after mending"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the views ahead of extraction, which drops the router's patches
write_def $results/$to.def
write_db $results/$to.odb
write_verilog $results/$to.v

# Count what the router's checker still finds
drt::check_drc -output_file $results/reports/${to}_drc.rpt

# Top B0 routing, fill and final views

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/load.tcl
set_thread_count $::env(ROUTE_THREADS)

# Read the edited top without constraints, in a session of its own, as the A0 top is
# finished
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

# Route the nets that the ECO took up, then route again until none is left. A call can
# end with more violations than it met, which the next one clears: the second call
# after the B0 ECO of the top went from 320 to 1,376 (run R59).
file mkdir $results/reports
for {set round 1} {$round <= $finish_rounds} {incr round} {
  puts "finish: routing (round $round)"
  detailed_route -output_drc $results/reports/${to}_finish_route_drc.rpt -verbose 1
  set left [route_violations $results/reports/${to}_finish_drc.rpt]
  puts "finish: $left violations after round $round"
  if {$left == 0} {
    break
  }
}

# Mend what the rounds leave, in windows round each marker. Four rounds after the B0
# ECO of the top left 266 (run R59).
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
drt::check_drc -output_file $results/reports/${to}_drc.rpt

# Top detailed route, fill and final views
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

set ::clock_tree_built 1
load_stage_corners 5_1_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route on the global routes' guides; a stop file ends the route early with what it has
file mkdir $results/reports
route_until_stopped $results/reports/route_drc.rpt $results/stop_route

# Mend the markers left beside the keep-out, going on from the wires where mending
# alone does not close the route
set left [mend_route]
for {set round 1} {$left > 0 && $round <= $route_rounds && ![file exists $results/stop_route]} {incr round} {
  puts "route: $left violations left, routing again (round $round)"
  route_until_stopped $results/reports/route_drc.rpt $results/stop_route
  set left [mend_route]
}
puts "route: $left violations left"

# Mend hold on the extracted routes, routing each round again
use_extraction_rules $platform_dir/rcx_patterns.rules
repair_hold_on_routes $route_repair_rounds $hold_margin $results/reports/route_drc.rpt $results/stop_route \
  $route_repair_seconds

# Fill the rows with plain fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename nets that share a name with an instance, which netlist readers refuse
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "route: $renamed nets renamed apart from instances"

# Write the layout before extraction, which drops the router's patches
write_def $results/5_2_route.def
write_db $results/5_2_route.odb
write_verilog $results/5_2_route.v

# Count what the router's checker still finds
drt::check_drc -output_file $results/reports/route_final_drc.rpt

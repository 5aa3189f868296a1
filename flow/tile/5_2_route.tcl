# Detailed route, fill and final views

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(ROUTE_THREADS)

set ::clock_tree_built 1
open_stage_corners $::env(TILE_BUILD)/5_1_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route on the global routes' guides
detailed_route -output_drc $::env(TILE_BUILD)/reports/route_drc.rpt -verbose 1

# Mend hold and setup on the extracted routes, routing each round again
use_extraction_rules $::platform_dir/rcx_patterns.rules
repair_timing_on_routes $routed_setup_margin $hold_margin $::env(TILE_BUILD)/reports/route_drc.rpt

# Mend what the router's checker still finds, and route once more where that is not
# enough. One short was left after the repair's own routing and stopped extraction (run R48).
set left [mend_route]
if {$left > 0} {
  detailed_route -output_drc $::env(TILE_BUILD)/reports/route_drc.rpt -verbose 1
  set left [mend_route]
}
puts "Router violations left: $left"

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
puts "Nets renamed apart from instances: $renamed"

# Write the layout before extraction, which drops the router's patches
write_def $::env(TILE_BUILD)/final.def
write_db $::env(TILE_BUILD)/final.odb
write_verilog $::env(TILE_BUILD)/final.v

# Count what the router's checker still finds
drt::check_drc -output_file $::env(TILE_BUILD)/reports/final_drc.rpt
check_antennas

# Time the extracted layout
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(TILE_BUILD)/final.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage_figures 5_2_route

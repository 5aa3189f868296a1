# Global route

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

set ::clock_tree_built 1
open_stage_corners $::env(TILE_BUILD)/4_2_repair.odb

# Route on M1 to M6, stopping on any overflow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $::env(TILE_BUILD)/reports
global_route -congestion_report_file $::env(TILE_BUILD)/reports/congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_stage_figures 5_1_routes

# Repair what the routes show, then route the touched nets again
global_route -start_incremental
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
repair_design -slew_margin $data_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Mend the slew that hold cells leave on long nets, then hold once more
set_dont_use $hold_cells
repair_design -slew_margin $data_slew_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/congestion_repaired.rpt

# Check antennas, for which the kit's LEF gives no rules
check_antennas

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage_figures 5_1_global_route

save_stage 5_1_global_route

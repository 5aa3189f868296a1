# Top timing on the extracted routed layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Load without port budgets, which take their reference register from the extracted
# clock arrival below
set ::clock_tree_built 0
load_stage_corners 5_2_route

# Extract despite the router's last markers, which the route stage counts, so the
# timing of a layout that does not close yet can still be read
extract_for_timing $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef

# Read the constraints again with the tree built, then the parasitics once more
set ::clock_tree_built 1
read_sdc $top_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route.spef
}

# Report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_clock_skew
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40
report_stage_figures 5_2_route
report_clock_figures 5_2_route

# Mark the report complete for make
close [open $results/reports/route_report.done w]

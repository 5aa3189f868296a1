# Top timing on the extracted routed layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Load with the extracted parasitics, which the port budgets' reference register
# follows
set ::clock_tree_built 1
load_stage_corners 5_2_route $results/5_2_route.spef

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

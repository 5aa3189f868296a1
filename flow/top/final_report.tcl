# Top timing on the final layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Load the final top with its extracted parasitics and the constraints as built
set ::clock_tree_built 1
load_stage_corners final $results/final.spef

# Report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40
report_stage_figures final
report_clock_figures final
puts "final: [narrow_hold_ends] ends under the hold margin of $hold_margin ps"

# Mark the report complete for make
close [open $results/reports/final_report.done w]

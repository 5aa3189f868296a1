# Top hold repair in scan shift
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Time the repaired top in shift. The functional constraints leave the scan inputs
# untimed, and their hold into the first scan flops missed by 108 ps in shift (run R28).
set ::top_sdc $::env(TOP_SHIFT_SDC)
set ::clock_tree_built 1
load_stage_corners 4_2_repair
estimate_parasitics -placement
report_stage_figures 4_3_before

# Repair hold at both corners with the B0 margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_stage_figures 4_3_shift_hold

save_stage 4_3_shift_hold

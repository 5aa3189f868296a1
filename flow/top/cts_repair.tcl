# Top timing repair behind the clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Port budgets follow the tree, so the constraints are read with it built
set ::clock_tree_built 1
load_stage_corners 4_1_cts
estimate_parasitics -placement
report_stage_figures 4_2_before

# Keep the hold cells out of slew and setup repair
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells

# Repair data slew to 85 ps, so the B0 limit of 80 ps has few nets to mend. Case
# analysis holds scan_en and test_mode constant here, so their nets need -case_ports.
repair_design -slew_margin $data_slew_margin -case_ports

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Repair hold at the fast corner with the B0 margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Mend the slew that hold cells leave on long nets, then hold once more
set_dont_use $hold_cells
repair_design -slew_margin $data_slew_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Win back the setup that the hold cells took
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 30
report_stage_figures 4_2_repair

save_stage 4_2_repair

# B0 timing report of a routed level

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/b0/settings.tcl
source $::env(FLOW_DIR)/b0/eco_steps.tcl

# Read the kit at both corners and the level's own views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(REPORT_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs $corner] $::env(REPORT_[string toupper $corner]_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Read the layout and its parasitics ahead of the constraints, whose port budgets
# follow the clock arrival
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set name $::env(REPORT_NAME)

# Paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

# Slack by corner, with the ends that miss
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts "report $name $corner: setup WNS [ps [sta::worst_slack_scene $scene max]] ps,\
    TNS [ps [sta::total_negative_slack_scene_cmd $scene max]] ps, $setup_ends ends;\
    hold worst [ps [sta::worst_slack_scene $scene min]] ps,\
    TNS [ps [sta::total_negative_slack_scene_cmd $scene min]] ps, $hold_ends ends"
}

# Slew, capacitance and fanout against the constraints' limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40
puts "report $name: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
  and [sta::max_fanout_violation_count] fanout misses at $b0_data_slew ps on data and 60 ps on clock paths"

# Timing repair behind the clock tree

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# Port budgets follow the tree, so the constraints are read with it built
set ::clock_tree_built 1
open_stage_corners $::env(TILE_BUILD)/4_1_cts.odb
estimate_parasitics -placement
report_stage_figures 4_2_before

# Keep the hold cells out of slew and setup repair
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells

# Repair data slew to 85 ps, so the B0 limit of 80 ps has few nets to mend
repair_design -slew_margin $data_slew_margin

# Free the scan enable tree, drive it from one strong buffer at the port and
# repair it with scan_en switching. The case analysis holds scan_en constant,
# and repair would leave its nets alone.
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_tree_*]
insert_buffer -buffer_cell $scan_enable_root_cell -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name scan_en_root -net_name scan_en_root_net
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $data_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Hold the repaired scan enable network, from the port through its buffers and
# inverters, because later repairs see its constant nets as free to shrink
set enable_cells {}
set enable_nets [list [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set frontier $enable_nets
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
        continue
      }
      lappend enable_cells [get_full_name $cell]
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend enable_nets [get_full_name $output]
      lappend next [get_full_name $output]
    }
  }
  set frontier $next
}
set_dont_touch [get_cells $enable_cells]
set_dont_touch [get_nets $enable_nets]
puts "Scan enable network held: [llength $enable_cells] cells, [llength $enable_nets] nets"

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage_figures 4_2_repair

save_stage 4_2_repair

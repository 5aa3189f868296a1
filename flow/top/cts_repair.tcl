# Top timing repair behind the clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Port budgets follow the tree, so the constraints are read with it built
set ::clock_tree_built 1
load_stage_corners 4_1_cts
estimate_parasitics -placement
report_stage_figures 4_2_before

# Buffer test_mode along the spine with a tap at each column. Case analysis holds it in
# every mode, and repair leaves such a net alone: unbuffered it reached the far tiles with
# 4.8 ns of slew (run R19).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spine_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set keepout [[lindex [$block getObstructions] 0] getBBox]
proc add_static_buffer {name x y input_net} {
  # Step round the keep-out below it
  if {$x * $::dbu > [$::keepout xMin] && $x * $::dbu < [$::keepout xMax]
      && $y * $::dbu > [$::keepout yMin] && $y * $::dbu < [$::keepout yMax]} {
    set y [expr {[$::keepout yMin] / double($::dbu) - 3.0}]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $::static_cell] $name]
  set output_net [odb::dbNet_create $::block $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}
set port_net [[$block findBTerm test_mode] getNet]
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set line_x [expr {[$pin_box xMax] / double($dbu) + 2.0}]
set line_net [add_static_buffer test_mode_root $line_x [expr {[$pin_box yMin] / double($dbu)}] $port_net]
set column_loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend column_loads [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  } elseif {$inst ne [$block findInst test_mode_root]} {
    $iterm disconnect
    $iterm connect $line_net
  }
}
set hop 0
foreach column_x [lsort -integer [dict keys $column_loads]] {
  set target_x [expr {$column_x / double($dbu)}]
  set hops [expr {max(1, int(ceil(($target_x - $line_x) / $static_spacing)))}]
  for {set step 1} {$step <= $hops} {incr step} {
    set x [expr {$line_x + ($target_x - $line_x) * $step / double($hops)}]
    set line_net [add_static_buffer test_mode_line_[incr hop] $x $spine_y $line_net]
  }
  foreach iterm [dict get $column_loads $column_x] {
    $iterm disconnect
    $iterm connect $line_net
  }
  set line_x $target_x
}
puts "cts_repair: test_mode buffered with $hop buffers along the spine"

# Keep the hold cells out of slew and setup repair
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells

# Repair data slew to 85 ps, so the B0 limit of 80 ps has few nets to mend
repair_design -slew_margin $data_slew_margin

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Repair hold at the fast corner with the B0 margin. Hold goes first where an end has
# too little setup slack for both, as at the AXI and stream inputs, since a setup miss
# only lowers the clock.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Mend the slew that hold cells leave on long nets, then hold once more. The hold cells
# are held from here on: the setup repair below sized 6,846 of them up to BUFx2 and BUFx4,
# which took the top's hold-cell share to 7.85% (run R41).
set_dont_use $hold_cells
set_dont_touch [get_cells -quiet hold*]
repair_design -slew_margin $data_slew_margin
unset_dont_use $hold_cells
unset_dont_touch [get_cells -quiet hold*]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Win back the setup that the hold cells took, elsewhere on their paths
set_dont_use $hold_cells
set_dont_touch [get_cells -quiet hold*]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
unset_dont_touch [get_cells -quiet hold*]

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

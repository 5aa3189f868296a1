# Top detailed placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global

# Repair slew, load and fanout, scan_en's tree included, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -verbose

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set keepout [[lindex [$block getObstructions] 0] getBBox]
set keepout_area [expr {[$keepout dx] * double([$keepout dy]) / $dbu / $dbu}]
puts [format "place: %d cells, %.1f um2, utilization %.2f %% of the core less tiles and keep-out, %.2f %% with the tiles" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place

# Detailed placement

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

open_stage $::env(TILE_BUILD)/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner on placement parasitics
repair_timing -setup -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report utilization by the plan's measure and with the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core area %.1f um2" $cell_area $macro_area $core_area]
puts [format "Utilization, cells over core less macros: %.1f %%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts [format "Utilization, cells and macros over core: %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place 1
write_verilog $::env(TILE_BUILD)/3_place.v

# Top detailed placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global

# Buffer the ports with plain buffers. The smallest buffer is a hold cell, which hold
# repair needs elsewhere and the recovery stage would take out.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell

# Buffer scan_en at its port and give it a tree with the enable switching. Case analysis
# holds it constant in the functional constraints, and repair leaves a constant net alone:
# unbuffered, its SE pins saw 415 ps of slew (run R28).
insert_buffer -buffer_cell $scan_enable_root_cell -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name scan_en_root -net_name scan_en_root_net
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Hold the scan enable network, from the port through its buffers and inverters, since
# later repairs see its constant nets as free to shrink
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
puts "place: scan enable network held, [llength $enable_cells] cells and [llength $enable_nets] nets"

# Repair setup at the slow corner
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

# Tile B0 timing ECO

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/b0/settings.tcl
source $::env(FLOW_DIR)/b0/eco_steps.tcl
source $::env(LAYOUT_HOOKS)
set a0 $::env(A0_TILE_BUILD)
set results $::env(TILE_BUILD)
file mkdir $results/reports

# Load the routed A0 tile at both corners, on sign-off's extraction
read_corner_libraries
read_db $a0/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $::env(A0_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
report_eco_figures eco_before

# Note the A0 cells and keep the clock network as built
remove_fillers
set notes [note_cells $block]
set held [hold_clock_network $block]
global_route -start_incremental

# Repair data-net slew
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
repair_design -slew_margin $eco_slew_margin

# Repair the scan enable network
repair_scan_enable $eco_slew_margin

# Repair setup on the cells in place
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
unset_dont_use $hold_cells

# Repair hold at the ends that miss, with scan_en free so that shift paths count too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_case_analysis 0 [get_ports scan_en]
release_clock_network $held

# Count the changes against the tile's budget
set changed [changed_cells $block $notes]
set a0_instances 0
dict for {name entry} $notes {
  if {![string match FILLER* [lindex $entry 0]] && ![string match TAPCELL* [lindex $entry 0]]} {
    incr a0_instances
  }
}
puts "eco: [llength $changed] cells new or resized, budget [expr {int($change_share * $a0_instances)}]\
  ($a0_instances A0 instances)"
write_changes $results/reports/eco_cells.txt $changed $notes
report_eco_figures eco_estimate

# Legalize the changed cells and route their nets again
legalize_changed $block $changed $max_move
take_up_wires $changed $notes
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_route_drc.rpt -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename new nets that share a name with an instance, which netlist readers refuse
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: nets renamed apart from instances: $renamed"

# Write the layout
write_def $results/final.def
write_db $results/final.odb
write_verilog $results/final.v

# Count what the router's checker still finds
drt::check_drc -output_file $results/reports/final_drc.rpt

# Flat timing of the engine across its tiles

# Read one corner's cells, the SRAM and both levels' routed netlists
set corner $::env(FLAT_CORNER)
source $::env(FLOW_DIR)/common/platform.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kva_engine

# Read the parasitics of each instance, then the constraints of the mode with the tree
# built, and the parasitics once more. The port budgets take as reference the register
# nearest the mean clock arrival when the constraints are read, so the wires must be
# annotated by then.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == kva_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Report
puts "flat: $::env(FLAT_MODE) $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary

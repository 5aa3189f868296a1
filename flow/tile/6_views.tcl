# Tile abstract and timing view of one corner

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# Read one corner only, so the view gets that corner's delays
set corner $::env(VIEW_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(TILE_BUILD)/$::env(VIEW_STAGE).odb

# Read the constraints without the driving cell, which would add its delay to every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Time the routed tile on its extracted parasitics
read_spef $::env(TILE_BUILD)/final.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing view
write_timing_model -library_name kva_tile_$corner $::env(TILE_BUILD)/kva_tile_$corner.lib
puts "views: wrote kva_tile_$corner.lib from $::env(VIEW_STAGE)"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_BUILD)/kva_tile.lef
  puts "views: wrote kva_tile.lef"
}

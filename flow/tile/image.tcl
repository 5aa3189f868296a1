# Picture of the placed tile

source $::env(FLOW_DIR)/common/platform.tcl

read_physical
read_def $::env(TILE_BUILD)/3_place.def

save_image -resolution 0.1 $::env(TILE_BUILD)/3_place.png

# Picture of the placed tile

source $::env(FLOW_DIR)/common/platform.tcl

read_physical
read_def $::env(TILE_BUILD)/3_place.def

# Draw cells and macros without the supply wires
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)

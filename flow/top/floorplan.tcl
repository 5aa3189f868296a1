# Top floorplan
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty $lib
}
read_verilog $top_netlist
link_design $design
read_sdc $top_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# Find the tiles and their heads
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> head]} {
      error "tile [$inst getName] carries no head index"
    }
    dict set tiles $head $inst
  }
}
if {[dict size $tiles] != 2 * $columns} {
  error "expected [expr {2 * $columns}] tiles of $tile_cell, found [dict size $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
puts "floorplan: [dict size $tiles] tiles of $tile_width x $tile_height um"

# Size the die from the tile: two rows around the spine, 3:1
set core_rows [expr {int(floor((2 * $tile_height + $spine_height + 2 * $edge_margin - 2 * $core_margin) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set die_width [snap_down [expr {$aspect_ratio * $die_height}] $placement_grid]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the columns from the east edge, pitch on the cell and M5 track grid
set column_pitch [snap_up [expr {$tile_width + $channel_width}] $placement_grid]
set east_column_x [snap_down [expr {$die_width - $edge_margin - $tile_width}] $placement_grid]
set spine_centre [expr {$die_height / 2.0}]
set lower_y [expr {$core_margin + [snap_down [expr {$spine_centre - $spine_height / 2.0 - $tile_height - $core_margin}] $row_height]}]
set upper_y [expr {$core_margin + [snap_up [expr {$spine_centre + $spine_height / 2.0 - $core_margin}] $row_height]}]
set interface_width [expr {$east_column_x - ($columns - 1) * $column_pitch}]
puts [format "floorplan: column pitch %.3f um (channel %.3f), interface region %.3f um, spine %.3f um" \
  $column_pitch [expr {$column_pitch - $tile_width}] $interface_width [expr {$upper_y - $lower_y - $tile_height}]]

# Head c below the spine (R0), head c + columns above it (MX)
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$east_column_x - ($columns - 1 - $column) * $column_pitch}]
  set lower [dict get $tiles $column]
  set upper [dict get $tiles [expr {$column + $columns}]]
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation R0 -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation MX -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
  puts [format "floorplan: column %d at x %.3f: %s R0 y %.3f, %s MX y %.3f" \
    $column $x [$lower getName] $lower_y [$upper getName] $upper_y]
}

# Monitor keep-out, a third of the way along the spine
set keepout_x1 [expr {$die_width / 3.0 - $keepout_size / 2.0}]
set keepout_y1 [expr {$spine_centre - $keepout_size / 2.0}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f, blocked on %s" \
  $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2 $keepout_layers]

# Split the rows at the keep-out so that no tap or rail lands inside it
set keepout_lo [expr {round($keepout_x1 * $dbu)}]
set keepout_hi [expr {round($keepout_x2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_y2 * $dbu) || [$box yMax] <= round($keepout_y1 * $dbu)} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_lo - $x0) / $site_width}]
  set east_x [expr {$x0 + int(ceil(double($keepout_hi - $x0) / $site_width)) * $site_width}]
  set east_sites [expr {($x_end - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $row_site $east_x $y0 $orient HORIZONTAL $east_sites $site_width
}

# Cut rows under the tiles and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Clock on the south edge below the channel between the middle columns, where the trunk
# splits into its two arms. Entering on the west edge at spine height, it ran 520 um east
# to that point first, and the top's registers clocked at 850 ps at SS, whose 5% derate
# cost the AXI inputs about 85 ps of their window (run R42).
set feed_column [expr {$columns / 2 - 1}]
set clock_x [expr {$east_column_x - ($columns - 1 - $feed_column) * $column_pitch + $tile_width + ($column_pitch - $tile_width) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
puts [format "floorplan: clk at x %.3f on the south edge" $clock_x]

# Streams and AXI4 on the west edge, results low, AXI4 around the spine, candidates high
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set west_test [concat [ports_matching rst_n] [ports_matching test_mode] [ports_matching scan_*]]
set band_low [expr {$core_margin + 1.0}]
set band_results [expr {$lower_y + 0.2 * $tile_height}]
set band_axi $upper_y
set band_high [expr {$die_height - $core_margin - 1.0}]

# Spread a group evenly over its band, alternating M4 and M6. Packed by wire length,
# the 516 result pins took 28 um of a band of 86, and their registers could not all
# stand beside them.
proc spread_pins {names low high} {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($high - $low) / max(1, $count)}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $step}]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}
spread_pins $west_test $band_low [expr {$band_results - 1.0}]
spread_pins [ports_matching res_*] $band_results [expr {$lower_y + $tile_height}]
spread_pins [ports_matching axi_*] [expr {$lower_y + $tile_height}] $band_axi
spread_pins [ports_matching cand_*] $band_axi $band_high

# APB, irq and its clock and reset on the south edge of the interface region
set apb_pins [concat [ports_matching apb_*] [ports_matching irq] [ports_matching pclk] [ports_matching presetn]]
set_io_pin_constraint -pin_names $apb_pins -region bottom:[expr {$core_margin + 1.0}]-[expr {$interface_width - 2.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1.0

save_stage 2_1_floorplan

# Tile floorplan

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_physical
read_libraries
read_verilog $::env(TILE_NETLIST)
link_design kva_tile
read_sdc $::env(TILE_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sum cell and macro area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  foreach {plain twin} $scan_twins {
    if {[string match "${plain}_*" $name]} {
      set name [string map [list $plain $twin] $name]
      set master [$db findMaster $name]
      break
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Cell area with scan twins: %.1f um2, macros: %.1f um2 (%d)" \
  $cell_area $macro_area [llength $macros]]

# Size the die for the target, with room for tree, hold and repair growth
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set row_height [um [$site getHeight]]
set tap_area [master_area [$db findMaster $tap_master]]
set margin_x [expr {2 * $core_margin_side}]
set margin_y [expr {$core_margin_south + $core_margin_north}]
set die_height 0.0
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set free_area [expr {($cell_area * (1 + $growth_allowance) + $tap_estimate) / $target_utilization}]
  set core_area [expr {$free_area + $macro_area}]
  # (a*h - mx) * (h - my) = core_area
  set a $aspect_ratio
  set qa $a
  set qb [expr {-($a * $margin_y + $margin_x)}]
  set qc [expr {$margin_x * $margin_y - $core_area}]
  set die_height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
  set rows [expr {($die_height - $margin_y) / $row_height}]
  set taps_per_row [expr {($a * $die_height - $margin_x) / $tap_distance + 2}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set die_height [expr {ceil($die_height / $die_grid) * $die_grid}]
set die_width [expr {$aspect_ratio * $die_height}]

# Keep the macros and the port strip above them inside the core
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set least_height [expr {$sram_height + 2 * $macro_halo + $port_strip_depth + $margin_y}]
if {$die_height < $least_height} {
  puts "Die height raised from $die_height to fit the macros"
  set die_height [expr {ceil($least_height / $die_grid) * $die_grid}]
  set die_width [expr {$aspect_ratio * $die_height}]
}
# Size the core for the target and leave the die's rounding to the grid in the pin
# edge's margin. Given to the core, the rounding put the routed tile at 61.7%.
set core_height [expr {ceil($core_area / ($die_width - $margin_x) / $row_height - 1e-6) * $row_height}]
set margin_north [expr {max($core_margin_north, $die_height - $core_margin_south - $core_height)}]
set core_llx $core_margin_side
set core_lly $core_margin_south
set core_urx [expr {$die_width - $core_margin_side}]
set core_ury [expr {$die_height - $margin_north}]
puts [format "Core for %.0f um2: north margin %.3f um" $core_area $margin_north]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the key and value macros of the kv_store
proc macros_matching {pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $::sram_master && [regexp -- $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set key_macros [macros_matching $key_pattern]
set value_macros [macros_matching $value_pattern]
if {[llength $key_macros] != 4 || [llength $value_macros] != 4} {
  error "expected 4 key and 4 value macros, found $key_macros / $value_macros"
}

# Place each group as two facing pairs: MY with pins east, R0 with pins west
set site_width [um [$site getWidth]]
proc snap_up {x} {
  return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}
proc place_group {names x} {
  set orients {MY R0 MY R0}
  foreach name $names orient $orients {
    place_macro -macro_name $name -location [list $x $::core_lly] -orientation $orient -exact
    puts [format "Macro %s at (%.3f, %.3f) %s" $name $x $::core_lly $orient]
    set group_end [snap_up [expr {$x + $::sram_width}]]
    if {$orient eq "MY"} {
      set x [snap_up [expr {$x + $::sram_width + $::pin_channel}]]
    } else {
      set x [snap_up [expr {$x + $::sram_width + $::macro_pair_gap}]]
    }
  }
  # Return the group's east end without the gap behind its last macro
  return $group_end
}
set west_end [place_group $key_macros $core_llx]
# Push the east group flush with the east core edge
set east_start [expr {$core_urx - ($west_end - $core_llx)}]
place_group $value_macros $east_start
foreach name [concat $key_macros $value_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep hold-buffer room beside the SRAM pins and under the port pins. Soft
# blockages keep global placement out and leave the room to later repairs.
set macro_top [expr {$core_lly + $sram_height}]
foreach name [concat $key_macros $value_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set band_llx [expr {[um [$box xMax]] + $macro_halo}]
  } else {
    set band_llx [expr {[um [$box xMin]] - $macro_halo - $hold_band}]
  }
  create_blockage -region [list $band_llx $core_lly [expr {$band_llx + $hold_band}] $macro_top] -soft
}
create_blockage -region [list $core_llx [expr {$core_ury - $hold_band}] $core_urx $core_ury] -soft

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins on the north edge in data-flow order
set layer [[$block getTech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [um [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [um [lindex [$track_grid getGridPatternX 0] 2]]

proc strap_clear {x} {
  # Keep pins off the tracks of the M5 power straps
  set offset [expr {fmod($x - $::core_llx - $::strap_m5_offset, $::strap_m5_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::strap_m5_pitch}]
  }
  set strap_extent [expr {2 * $::strap_m5_width + 0.072}]
  return [expr {$offset > $strap_extent + 0.06 && $offset < $::strap_m5_pitch - 0.06}]
}

proc place_pin_row {ports x_from x_to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($x_to - $x_from) / $count}]
  if {$step < 2 * $::track_pitch} {
    error "pin pitch $step too small for $count pins"
  }
  set used {}
  set x [expr {$x_from + $step / 2}]
  foreach port $ports {
    set track [expr {round(($x - $::track_origin) / $::track_pitch)}]
    while {[dict exists $used $track] || ![strap_clear [expr {$::track_origin + $track * $::track_pitch}]]} {
      incr track
    }
    dict set used $track 1
    set pin_x [expr {$::track_origin + $track * $::track_pitch}]
    place_pin -pin_name $port -layer $::pin_layer -location [list $pin_x [expr {$::die_height - 0.1}]] \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_name [get_ports $pattern]]] {
      if {$port ni $ports} {
        lappend ports $port
      }
    }
  }
  return $ports
}
proc get_name {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

set middle [expr {$die_width / 2}]
set fetch_ports [ports_of {fetch_valid fetch_half fetch_bank fetch_addr* fetch_*}]
set control_ports [ports_of {rst_n test_mode cfg_valid cfg_addr* cfg_* mb_start mb_buf mb_bank mb_*}]
set candidate_ports [ports_of {cand_valid cand_buf cand_lane* cand_half cand_*}]
set result_ports [ports_of {res_valid res_lane* res_*}]
set test_ports [ports_of {scan_en scan_in* scan_out*}]

set candidate_from [expr {$middle - 0.5 - [llength $candidate_ports] * $lane_pin_pitch}]
set control_from [expr {$candidate_from - [llength $control_ports] * $lane_pin_pitch}]
set result_to [expr {$middle + 0.5 + [llength $result_ports] * $lane_pin_pitch}]
place_pin_row $fetch_ports [expr {$core_llx + 2}] $control_from
place_pin_row $control_ports $control_from $candidate_from
place_pin_row $candidate_ports $candidate_from [expr {$middle - 0.5}]
place_pin_row [list clk] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row $result_ports [expr {$middle + 0.5}] $result_to
place_pin_row $test_ports $result_to [expr {$core_urx - 2}]

set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    incr placed_pins
  }
}
puts "Pins placed: $placed_pins of [llength [$block getBTerms]]"
if {$placed_pins != [llength [$block getBTerms]]} {
  error "some ports have no pin"
}

save_stage 1_floorplan

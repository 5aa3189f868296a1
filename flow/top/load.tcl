# Shared procedures of the top stages
source $::env(LAYOUT_HOOKS)

# Load a saved top stage
proc load_stage {stage} {
  foreach lib [concat $::slow_libs [list $::tile_lib]] {
    read_liberty $lib
  }
  read_db $::results/$stage.odb
  read_sdc $::top_sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Load a saved top stage with the slow and fast corners, for work behind the clock tree.
# The wires are annotated before the constraints are read, from placement or from the
# SPEF given, since the port budgets take as reference the register nearest the mean
# clock arrival when they are read. Read before any wires, the reference was a register
# that clocked 50 ps before the routed mean at SS, and every port path was timed 50 ps
# off (run R29).
proc load_stage_corners {stage {parasitics placement}} {
  if {$::tile_fast_lib eq ""} {
    error "TILE_FAST_LIB is not set"
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs [list $::tile_lib]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs [list $::tile_fast_lib]] {
    read_liberty -corner fast $lib
  }
  read_db $::results/$stage.odb
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layers $::clock_wire_layers
  route_clock_trunk
  if {$::clock_tree_built} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } else {
      foreach corner {slow fast} {
        read_spef -corner $corner $parasitics
      }
    }
  }
  read_sdc $::top_sdc
}

proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}

# Stage figures: slack at both corners, cell area and the B0 exposure
proc report_stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "figures $stage $corner: setup WNS [ps [sta::worst_slack_scene $scene max]] ps,\
      TNS [ps [sta::total_negative_slack_scene_cmd $scene max]] ps,\
      hold worst [ps [sta::worst_slack_scene $scene min]] ps,\
      hold TNS [ps [sta::total_negative_slack_scene_cmd $scene min]] ps"
  }

  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* $name]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "figures %s: cells %d, cell area %.1f um2, hold cells %.1f %% of it" \
    $stage $cells $cell_area [expr {100 * $hold_area / $cell_area}]]

  # Count what a B0 limit of 80 ps and a hold margin of 10 ps would catch
  set_max_transition 80 [current_design]
  set slow_pins [sta::max_slew_violation_count]
  set_max_transition 120 [current_design]
  set narrow_hold 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 10} {
      incr narrow_hold
    }
  }
  puts "figures $stage: B0 exposure $slow_pins pins over 80 ps, $narrow_hold hold endpoints under 10 ps"
}

# Keep the clock trunk on its layers; the choice is not saved with the database
proc route_clock_trunk {} {
  set nets [get_nets -quiet {clock_root clock_feed_* clock_west_* clock_east_* clock_tap_*}]
  if {[llength $nets] > 0} {
    keep_net_layers $::trunk_layers $nets
  }
}

# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Clock figures: arrival at the tiles' clock pins and the spread over the top's registers
proc report_clock_figures {stage} {
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && ![string match *ICG* [get_property $cell ref_name]]} {
      lappend registers $pin
    }
  }
  set tiles [get_cells -filter "ref_name == $::tile_cell" *]
  foreach corner {slow fast} {
    set tile_arrivals [lmap cell $tiles {clock_arrival [get_pins [get_full_name $cell]/clk] $corner}]
    set register_arrivals {}
    for {set index 0} {$index < [llength $registers]} {incr index 7} {
      set arrival [clock_arrival [lindex $registers $index] $corner]
      if {$arrival ne ""} {
        lappend register_arrivals $arrival
      }
    }
    set sorted [lsort -real $register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts [format "clock %s %s: tile clock pins %.1f to %.1f ps; top registers %.1f to %.1f ps, mean %.1f, 1st to 99th percentile %.1f to %.1f (%d of %d sampled)" \
      $stage $corner [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
      [lindex $sorted 0] [lindex $sorted end] $mean \
      [lindex $sorted [expr {int(0.01 * [llength $sorted])}]] [lindex $sorted [expr {int(0.99 * [llength $sorted])}]] \
      [llength $sorted] [llength $registers]]
  }
}

# Ends under the hold margin at either corner
proc narrow_hold_ends {} {
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $::hold_margin} {
      incr count
    }
  }
  return $count
}

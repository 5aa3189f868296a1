# Steps shared by the B0 ECOs

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Slack at both corners and the limit misses of the constraints as read
proc report_eco_figures {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "figures $stage $corner: setup WNS [ps [sta::worst_slack_scene $scene max]] ps,\
      TNS [ps [sta::total_negative_slack_scene_cmd $scene max]] ps,\
      hold worst [ps [sta::worst_slack_scene $scene min]] ps,\
      hold TNS [ps [sta::total_negative_slack_scene_cmd $scene min]] ps"
  }
  puts "figures $stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance misses"
}

# Note each cell's master and origin
proc note_cells {block} {
  set notes [dict create]
  foreach inst [$block getInsts] {
    dict set notes [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $notes
}

# Cells added or resized since the notes were taken
proc changed_cells {block notes} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $notes $name] || [lindex [dict get $notes $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Keep the clock network as built: its nets and the cells that drive them
proc hold_clock_network {block} {
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells [lsort -unique $cells]]
  puts "eco: clock network held, [llength $nets] nets and [llength [lsort -unique $cells]] cells"
  return [list $nets [lsort -unique $cells]]
}

proc release_clock_network {held} {
  unset_dont_touch [get_nets [lindex $held 0]]
  unset_dont_touch [get_cells [lindex $held 1]]
}

# Legalize the changed cells alone, each within the move limit, with the others locked
proc legalize_changed {block changed max_move} {
  set is_changed [dict create]
  foreach inst $changed {
    dict set is_changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_move
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take up the wires of every signal net on the pins of the new, resized or moved cells.
# A cell swapped to another threshold voltage in place keeps its wires, because the
# flavours share their pin shapes.
proc take_up_wires {changed notes} {
  set nets [dict create]
  set swapped 0
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $notes $name]} {
      lassign [dict get $notes $name] master x y
      set flavour {_ASAP7_75t_(R|L|SL)$}
      if {[regsub $flavour $master {}] eq [regsub $flavour [[$inst getMaster] getName] {}]
          && [list $x $y] eq [$inst getOrigin]} {
        incr swapped
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set taken 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: wires of $taken of [dict size $nets] touched nets taken up, $swapped threshold swaps kept on theirs"
  return [dict keys $nets]
}

# Write the changed cells with their old and new masters
proc write_changes {path changed notes} {
  set channel [open $path w]
  foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $notes $name] ? [lindex [dict get $notes $name] 0] : "new"}]
    puts $channel "$name $old [[$inst getMaster] getName]"
  }
  close $channel
}

# Repair the scan enable network with the enable switching. It is held since placement
# and constant under case analysis, which repair would otherwise skip, yet its slew
# is checked.
proc repair_scan_enable {slew_margin} {
  set cells {}
  set nets [list [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
  set frontier $nets
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
          continue
        }
        lappend cells [get_full_name $cell]
        set output [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        lappend nets $output
        lappend next $output
      }
    }
    set frontier $next
  }
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  puts "eco: scan enable network of [llength $cells] cells repaired"
}

# Setup slack at the slow corner of every end under a limit, by end
proc setup_slacks {limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Ends that the edits left under zero and under their A0 slack
proc degraded_ends {a0_slacks} {
  set ends {}
  dict for {end slack} [setup_slacks 0] {
    set before [expr {[dict exists $a0_slacks $end] ? [dict get $a0_slacks $end] : 1e9}]
    if {$slack < min($before, 0.0) - 0.5} {
      lappend ends $end
    }
  }
  return $ends
}

# Hold every cell and net off the worst paths into the given ends, so that a repair
# works on those paths alone. What was held before stays held after the release.
proc hold_off_paths {block ends} {
  set free [dict create]
  foreach end $ends {
    set object [get_pins -quiet $end]
    if {$object eq ""} {
      set object [get_ports $end]
    }
    foreach path [find_timing_paths -path_delay max -scenes slow -to $object] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set free [$inst getId] 1
      }
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getId]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set on_path 0
    foreach iterm [$net getITerms] {
      if {[dict exists $free [[$iterm getInst] getId]]} {
        set on_path 1
        break
      }
    }
    if {!$on_path} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  puts "eco: [dict size $free] cells on the paths into [llength $ends] ends left free"
  return [list $insts $nets]
}

proc release_held {held} {
  foreach inst [lindex $held 0] {
    $inst setDoNotTouch 0
  }
  foreach net [lindex $held 1] {
    $net setDoNotTouch 0
  }
}

# B0 top: stronger drivers for the data pins that the mending passes leave over the limit
#
# Not in the make chain. Tried as a stage after 6_11_finish (run R158, with the B0
# top's finishing stage, swap and slew swap behind it): it took the four pins of R157
# under the limit on their old routes, but the finishing stage rerouted the resized
# drivers' nets along the keep-out's north edge with more jogs, and left three pins
# over it (93.4, 84.1 and 82.0 ps, against R157's 91.2, 81.1, 80.6 and 80.6 ps). It
# runs on a B0 top folder with STAGE_FROM=6_11_finish STAGE_TO=6_12_size, in the B0
# top's environment (tools/b0.mk, B0_TOP_ENV).
source [file join $::env(FLOW_DIR) top settings.tcl]
source [file join $::env(FLOW_DIR) top load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# The mending passes put a buffer halfway along each net over 80 ps. The pins they leave
# over it lie on hops across the monitor keep-out or along its edge, where halfway falls
# inside the placement blockage, and their drivers are SLVT already, so the slew swap
# can't help: on R157, four pins at 80.6 to 91.2 ps, two of them on 76 and 81 um single
# hops across the keep-out behind BUFx12f. A larger driver of the same function and
# flavor takes each of them under the limit (BUFx3 to BUFx6f: 91.2 to 66.2 ps; BUFx12f
# to BUFx24: 81.1 to 77.3 ps, on the same routes). This stage sizes each such driver up
# one step at a time until its pin is the margin below the limit, as long as its own
# input stays within the limit and every path through it keeps the hold margin at FF.
# Only the resized cells are legalized, and the next stage routes their nets.

set ::clock_tree_built 1
set from $::env(STAGE_FROM)
set to $::env(STAGE_TO)
load_stage_corners $from $results/$from.spef
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# A resized driver leaves its pin this far under the limit, in ps
set size_margin 2.0
set size_hold_floor $hold_margin

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The data pins over their limit, from the timer's report; clock nets are left alone
proc slew_misses {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "size: $name at $slew ps is no cell pin and is left"
      continue
    }
    if {[[$::block findNet [get_full_name [get_nets -of_objects $pin]]] getSigType] eq "CLOCK"} {
      continue
    }
    lappend misses [list $pin $limit]
  }
  return $misses
}
set misses [slew_misses]
puts "size: [llength $misses] data pins over their limit"
report_stage_figures size_before

# Buffers and inverters of the same flavor that are larger than the cell, smallest first,
# each named once though both corners' libraries hold it
proc larger_masters {cell} {
  set name [get_property $cell name]
  if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $name -> kind vt]} {
    return {}
  }
  set area [get_property $cell area]
  set found [dict create]
  foreach other [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set other_name [get_property $other name]
    if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $other_name] || [dict exists $found $other_name]} {
      continue
    }
    if {[get_property $other area] > $area} {
      dict set found $other_name [list [get_property $other area] $other]
    }
  }
  return [lmap item [lsort -real -index 0 [dict values $found]] {lindex $item 1}]
}

# The worst slew on the driver's input net, in ps
proc input_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      set slew [get_property $other slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc hold_through_ps {inst} {
  set outs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -through $outs -path_delay min -scenes fast]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set sized {}
set left {}
foreach miss $misses {
  lassign $miss pin limit
  set name [get_full_name $pin]
  set before [get_property $pin slew_max]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    puts [format "size: %s at %.1f ps has no cell driver and is left" $name $before]
    lappend left $name
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set old_cell [get_lib_cells -of_objects $inst]
  set kept $old_cell
  set slew $before
  if {![[$block findInst $inst_name] isDoNotTouch]} {
    foreach cell [larger_masters $old_cell] {
      replace_cell $inst $cell
      set new_slew [get_property $pin slew_max]
      set in_slew [input_slew $inst]
      set hold [hold_through_ps $inst]
      if {$in_slew > $limit || $hold < $size_hold_floor || $new_slew >= $slew} {
        puts [format "size: %s as %s gives %.1f ps, input %.1f ps, hold %.1f ps: not taken" $inst_name \
          [get_property $cell name] $new_slew $in_slew $hold]
        replace_cell $inst $kept
        continue
      }
      set kept $cell
      set slew $new_slew
      if {$slew <= $limit - $size_margin} {
        break
      }
    }
  }
  if {$kept ne $old_cell} {
    lappend sized [list $inst_name [get_property $old_cell name] [get_property $kept name]]
  }
  if {$slew > $limit} {
    lappend left $name
  }
  puts [format "size: %s driven by %s, %s -> %s: %.1f to %.1f ps (limit %.1f)" $name $inst_name \
    [get_property $old_cell name] [get_property $kept name] $before $slew $limit]
}
puts "size: [llength $sized] drivers resized, [llength $left] pins left over their limit"
foreach name $left {
  puts "size: left over the limit: $name"
}
file mkdir $results/reports
set channel [open $results/reports/${to}_sized.txt w]
puts $channel "# Drivers resized by flow/b0/drive_size.tcl: instance, old and new master"
foreach item $sized {
  puts $channel [join $item " "]
}
close $channel
report_stage_figures size_estimate

# Legalize the resized cells alone and take up their nets' wires
set changed {}
set is_changed [dict create]
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  dict set is_changed $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "size: [llength $changed] cells resized, [llength $touched_nets] nets touched"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "size: wires of $rerouted nets taken up"
global_route -end_incremental

save_stage $to

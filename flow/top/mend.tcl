# Top slew mending on the finished routes
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# The repair of the second round times the nets that it touches on estimates priced
# above the platform's wire, yet a few of their routes come out longer still: each
# finished top left one to three data pins over the 120 ps limit, on nets that the
# repair had buffered and the router led round a crowded spot (load_slew79384/A at
# 141.5 ps on 61 um between its pins, with wire for 120 um; runs R114, R118, R119).
# This stage repairs the data nets over the limit on their extracted routes, with no
# other cell touched, and the next stage routes them.

# Each data pin over the limit gets a buffer of this cell halfway along its net
set mend_cell BUFx6f_ASAP7_75t_L

set ::clock_tree_built 1
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "6_7_finish"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "6_8_mend"}]
load_stage_corners $from $results/$from.spef
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "mend: [sta::max_slew_violation_count] pins over their slew limit before the repair"
set block [ord::get_db_block]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The data pins over the limit on the extracted routes, from the timer's report. Pins on
# clock nets are the clock tree's and are left alone.
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set misses {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  set load [get_pins -quiet $name]
  if {$load eq ""} {
    puts "mend: $name at $slew ps is no cell pin and is left"
    continue
  }
  set net [get_nets -of_objects $load]
  if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
    continue
  }
  lappend misses [list $load $slew [get_property $load direction]]
}
puts "mend: [llength $misses] data pins over the slew limit"

# The stage figures come after the limits are read from the report, since they count
# the B0 exposure by a limit of their own and leave the A0 limit set
report_stage_figures mend_before

# Put a buffer halfway between each such pin and its driver, so that each half of the
# wire is short enough; the repair of the second round, let loose on them here, sized
# the drivers down and left the top 53.6 ps short (run R121). Where the driver's own
# output is over the limit, the buffer takes all its loads, halfway to their centre.
# Drivers go first, and the loads of a net whose driver was buffered are left.
set dbu [$block getDbUnitsPerMicron]
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}
proc driver_xy {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    return [pin_xy $driver]
  }
  set port [$::block findBTerm [get_full_name [get_ports -of_objects $net]]]
  lassign [$port getFirstPinLocation] ok x y
  return [list $x $y]
}
set buffered_nets [dict create]
foreach miss [lsort -index 2 -decreasing $misses] {
  lassign $miss pin slew direction
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $buffered_nets $net_name]} {
    continue
  }
  lassign [driver_xy $net] dx dy
  if {$direction eq "output"} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set lx [expr {$lx + $x / [llength $loads]}]
      set ly [expr {$ly + $y / [llength $loads]}]
    }
  } else {
    set loads $pin
    lassign [pin_xy $pin] lx ly
  }
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  # The scan enable network is held since placement (dont_touch), so that repairs that
  # see its constant nets leave it; a net of it over the limit is let go for the buffer
  # and held again with the buffer and the new net (the B0 top on R159, run R160)
  set held [[$block findNet $net_name] isDoNotTouch]
  if {$held} {
    unset_dont_touch $net
  }
  set buffer [insert_buffer -buffer_cell $mend_cell -load_pins $loads -location [list $x $y] \
    -buffer_name mend_slew -net_name mend_slew_net]
  if {$held} {
    set_dont_touch $net
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  dict set buffered_nets $net_name 1
  puts [format "mend: %s (%s) at %.1f ps, %d loads buffered at (%.1f, %.1f)" [get_full_name $pin] \
    $direction $slew [llength $loads] $x $y]
}

# List the new and resized cells and the nets on their pins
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
puts "mend: [llength $changed] cells new or resized, [llength $touched_nets] nets touched"
file mkdir $results/reports
set changes [open $results/reports/${to}_cells.txt w]
foreach inst $changed {
  set name [$inst getName]
  puts $changes "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : {new}}] [[$inst getMaster] getName]"
}
close $changes
report_stage_figures mend_estimate

# Legalize the changed cells alone and take up the touched nets' wires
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
puts "mend: wires of $rerouted nets taken up"
global_route -end_incremental

save_stage $to

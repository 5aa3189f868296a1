# Slew swap on the finished routes, the top's last stage in A0 and B0
source [file join $::env(FLOW_DIR) top settings.tcl]
source [file join $::env(FLOW_DIR) top load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# Each B0 mending pass buffers the data pins over 80 ps, and the routes of its buffers
# push a few other nets round the crowded spine near the middle columns: the second,
# third and fourth passes left 5, 4 and 2 pins over the limit, each pass on other nets
# (runs R143, R144). A pin a few picoseconds over gets a driver of a lower threshold
# voltage here, which has the same outline and pins, so no wire changes. The routes
# stand as the last finishing stage left them, so its parasitics are read.
#
# Every mode holds scan_en and test_mode by case analysis, and the timer gives a net
# that a constant drives no slew, so the flow's repairs never saw the scan enable
# tree's slews, while sign-off judges them: on R155 one scan enable pin stood at
# 122.8 ps against 120 (run R156). The misses are read here with both lifted.
set ::clock_tree_built 1
set from $::env(STAGE_FROM)
set to $::env(STAGE_TO)
load_stage_corners $from $::env(STAGE_SPEF)

# The hold floor at the fast corner, in ps, of every path through a swapped driver, and
# how far under its limit a swapped driver's pin is taken where it can be
set slew_hold_floor $hold_margin
set slew_swap_margin 2.0
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set next [expr {$vt eq "R" ? "L" : "SL"}]
  return [lindex [get_lib_cells -quiet */$stem$next] 0]
}

proc hold_through_ps {inst} {
  set outs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -through $outs -path_delay min -scenes fast]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Data pins over their limit, as the mending stage reads them
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set misses {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "slew: $name at $slew ps is no cell pin and is left"
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
    continue
  }
  lappend misses [list $pin $limit]
}
puts "slew: [llength $misses] data pins over their limit"

# The stage figures come after the misses are read, since they count the B0 exposure by a
# limit of their own and leave the A0 limit set
report_stage_figures slew_before

# Take each such pin's driver one flavor faster at a time while the pin stays over
set swaps {}
set left {}
foreach miss $misses {
  lassign $miss pin limit
  set name [get_full_name $pin]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set slew [expr {[get_property $pin slew_max]}]
  set before $slew
  if {$driver ne ""} {
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    while {$slew > $limit - $slew_swap_margin && ![[$block findInst $inst_name] isDoNotTouch]} {
      set old_cell [get_lib_cells -of_objects $inst]
      set new_cell [faster_master [get_property $old_cell name]]
      if {$new_cell eq ""} {
        break
      }
      replace_cell $inst $new_cell
      set new_slew [get_property $pin slew_max]
      set hold [hold_through_ps $inst]
      if {$new_slew >= $slew || $hold < $slew_hold_floor} {
        replace_cell $inst $old_cell
        break
      }
      set slew $new_slew
      lappend swaps [list $inst_name [get_property $old_cell name] [get_property $new_cell name]]
      puts [format "slew: %s %s -> %s for %s: %.1f ps, hold through it %.1f ps" $inst_name \
        [get_property $old_cell name] [get_property $new_cell name] $name $slew $hold]
    }
  }
  if {$slew > $limit} {
    lappend left $name
  }
  puts [format "slew: %s from %.1f to %.1f ps (limit %.1f)" $name $before $slew $limit]
}
puts "slew: [llength $swaps] drivers swapped, [llength $left] pins left over their limit"
foreach name $left {
  puts "slew: left over the limit: $name"
}
report_stage_figures slew_after

file mkdir $results/reports
set channel [open $results/reports/${to}_slew_swaps.txt w]
puts $channel "# Drivers taken to a lower threshold voltage by flow/top/slew_swap.tcl: instance, old and new master"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel

# The same outlines and pins: the routes and fill stand, and the views are written anew
write_def $results/$to.def
write_db $results/$to.odb
write_verilog $results/$to.v

# Top threshold-voltage swap on the finished routes
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# The AXI read data ports reach their capture registers through a port buffer and a
# string of hold cells, which the fast corner needs, and at the slow corner the same
# string leaves up to eleven of them a few picoseconds short of setup (-5.5 ps on run
# R134, in sign-off as in the flow). This stage takes the cells on each path that
# misses the setup target at the slow corner to a lower threshold voltage, one cell at
# a time, the one that gains most first, as long as every path through the cell keeps
# the hold margin at the fast corner. A cell of another threshold voltage has the same
# outline and pins, so the routes stand as they are: no cell moves and no wire changes.

set ::clock_tree_built 1
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "6_9_finish"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "final"}]
load_stage_corners $from $results/$from.spef
report_stage_figures swap_before

# Setup target at the slow corner and hold floor at the fast corner, in ps. The flow's
# slack at the AXI read data ends matched sign-off's within 0.1 ps on run R134; the
# target leaves 3 ps for the difference. The first floor is the B0 hold figure's 10 ps,
# so that the swap adds no end to the B0 ECO's hold work; an end that can't reach the
# target so goes on down to the flow's hold margin.
set swap_setup_target 3.0
set swap_hold_floors [list 10.0 $hold_margin]
set swap_rounds 4
# Gains under this (ps) are not worth a swap. The timer's limits are in the SDC's unit,
# ps, and its slacks in seconds.
set swap_min_gain 0.2

# Each master's next faster flavor: RVT to LVT to SLVT, where the kit has it
proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set next [expr {$vt eq "R" ? "L" : "SL"}]
  set cell [get_lib_cells -quiet */$stem$next]
  if {$cell eq ""} {
    return ""
  }
  return [lindex $cell 0]
}

# The worst setup path to a pin at the slow corner, over every path group: an output
# port has one under its port budget and one under its maximum delay
proc worst_setup_end {pin} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 10] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "swap: no setup path to [get_full_name $pin]"
  }
  return $worst
}

proc setup_ps {pin} {
  return [expr {[[worst_setup_end $pin] slack] * 1e12}]
}

# Worst hold slack at the fast corner of every path through the cell's outputs
proc hold_through_ps {inst} {
  set outs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -through $outs -path_delay min -scenes fast]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# The combinational cells on a path's data part, without the clock tree, registers,
# latches, clock gates and the cells held untouched. A register's path starts at its
# clock source, and a clock buffer taken to a faster flavor moves every register behind
# it (424 new ends under the target on a trial of this stage).
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      continue
    }
    # A port's pin gives the top itself, which has no name
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [get_full_name $inst] eq ""} {
      continue
    }
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {DFF|SDF|DHL|DLL|ICG} $master]} {
      continue
    }
    set name [get_full_name $inst]
    # The port buffers are held as they are
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
      continue
    }
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

set swaps {}
set given_up {}
# Rounds: a swap can load its driver a little more, so the ends are found again
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $swap_setup_target]
  # Keep the pins themselves: a name with brackets reads as a pattern
  set end_pins {}
  foreach path_end $path_ends {
    if {[$path_end slack] * 1e12 < $swap_setup_target} {
      lappend end_pins [$path_end pin]
    }
  }
  puts "swap: round $round, [llength $end_pins] ends under the setup target of $swap_setup_target ps at the slow corner"
  if {[llength $end_pins] == 0} {
    break
  }
  set round_swaps 0
  set given_up {}
  foreach end_pin $end_pins {
    set end_name [get_full_name $end_pin]
    set before [setup_ps $end_pin]
    set slack $before
    set floor_index 0
    while {$slack < $swap_setup_target} {
      set swap_hold_floor [lindex $swap_hold_floors $floor_index]
      set path_end [worst_setup_end $end_pin]
      set best ""
      set best_gain $swap_min_gain
      foreach name [path_cells $path_end] {
        set inst [get_cells $name]
        set old_cell [get_lib_cells -of_objects $inst]
        set new_cell [faster_master [get_property $old_cell name]]
        if {$new_cell eq ""} {
          continue
        }
        replace_cell $inst $new_cell
        set gain [expr {[setup_ps $end_pin] - $slack}]
        set hold [hold_through_ps $inst]
        replace_cell $inst $old_cell
        if {$hold >= $swap_hold_floor && $gain > $best_gain} {
          set best [list $name [get_property $old_cell name] [get_property $new_cell name] $hold]
          set best_gain $gain
        }
      }
      if {$best eq ""} {
        if {[incr floor_index] < [llength $swap_hold_floors]} {
          continue
        }
        break
      }
      lassign $best name old new hold
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      set slack [setup_ps $end_pin]
      lappend swaps [list $name $old $new]
      incr round_swaps
      puts [format "swap: %s %s -> %s for %s: setup %.1f ps, hold through it %.1f ps" \
        $name $old $new $end_name $slack $hold]
    }
    if {$slack < $swap_setup_target} {
      lappend given_up $end_name
    }
    puts [format "swap: %s from %.1f to %.1f ps" $end_name $before $slack]
  }
  if {$round_swaps == 0} {
    break
  }
}
puts "swap: [llength $swaps] cells swapped, [llength $given_up] ends left under the target"
foreach name $given_up {
  puts "swap: left under the target: $name"
}
report_stage_figures swap_after
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

file mkdir $results/reports
set channel [open $results/reports/${to}_swaps.txt w]
puts $channel "# Cells taken to a lower threshold voltage by flow/top/vt_swap.tcl: instance, old and new master"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel

# The same outlines and pins: the routes and fill stand, and the views are written anew
write_def $results/$to.def
write_db $results/$to.odb
write_verilog $results/$to.v

# Top setup recovery from hold cells
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# Load the routed top at both corners
set ::clock_tree_built 1
# Stages read and written: the first round after routing, or a later round given by
# STAGE_FROM and STAGE_TO
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "6_1_recover"}]
load_stage_corners $from $results/$from.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$from.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_stage_figures recover_before
puts "recover: [narrow_hold_ends] ends under the hold margin of $hold_margin ps before the edits"

# Open the edit session on the routed database
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental

# Worst hold slack over both corners at the ends that a net reaches
proc worst_hold {ends} {
  set worst 1e9
  foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Judge hold 4 ps above the margin. The estimates of joined nets came out up to 3.5 ps
# slower at the fast corner than their extracted routes, which left ends under the margin.
set estimate_error 4

# Whether an edit keeps hold at every end of the cell's input net and gains setup at the
# end being mended. The timer estimates the wires of the nets that an edit touches.
proc edit_holds {ends endpoint setup_before} {
  return [expr {[worst_hold $ends] >= $::hold_margin + $::estimate_error
    && [get_property $endpoint slack_max] > $setup_before}]
}

# Join the loads of a hold cell to its input net and delete it, unless hold or setup
# says no. The cell's input is taken off first, so that the trial sees its pin load gone.
proc try_removal {inst ends endpoint setup_before} {
  set input [$inst findITerm A]
  set input_net [$input getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }

  # Leave the cell where a held cell, such as a port buffer, would have to move nets
  foreach load $loads {
    if {[[$load getInst] isDoNotTouch]} {
      return 0
    }
  }
  $input disconnect
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  if {[edit_holds $ends $endpoint $setup_before]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return 1
  }
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  $input connect $input_net
  return 0
}

# Put a faster hold master on the cell, the fastest that hold allows
proc try_swap {inst ends endpoint setup_before} {
  set old_master [$inst getMaster]
  regexp {^(.+?)(_ASAP7_75t_[A-Z]+)$} [$old_master getName] -> old_cell flavor
  foreach cell [lrange $::hold_masters 0 [lsearch $::hold_masters $old_cell]-1] {
    set master [$::db findMaster $cell$flavor]
    if {$master eq "NULL" || [$master getWidth] > [$old_master getWidth]} {
      continue
    }
    $inst swapMaster $master
    if {[edit_holds $ends $endpoint $setup_before]} {
      return $cell$flavor
    }
    $inst swapMaster $old_master
  }
  return ""
}

# Hold masters from the fastest to the slowest
set hold_masters {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Walk the worst path of each setup miss at the slow corner and take back its hold
# cells, the slowest first. A cell is decided once, on the first path that meets it.
set misses [find_timing_paths -path_delay max -scenes slow -sort_by_slack -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]
set endpoints [lmap path $misses {get_property $path endpoint}]
puts "recover: [llength $endpoints] ends miss setup at the slow corner"
file mkdir $results/reports
set changes [open $results/reports/${to}_cells.txt w]
set touched_nets {}
set removed 0
set visited 0
foreach endpoint $endpoints {
  if {[incr visited] % 100 == 0} {
    puts "recover: $visited ends visited, $removed cells removed, [array size resized] resized"
  }
  if {[get_property $endpoint slack_max] >= 0} {
    continue
  }

  # Hold cells of the path with their delays
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -to $endpoint] 0]
  set candidates {}
  set arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - $arrival}]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[info exists decided($name)] || ![string match hold* $name]
        || ![regexp {^(HB\dxp67|BUFx2)_} [get_property $cell ref_name]]} {
      continue
    }
    lappend candidates [list $name $delay]
  }

  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set decided($name) 1
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$inst isDoNotTouch]
        || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    set ends [get_fanout -from [get_nets [$input_net getName]] -endpoints_only]
    set setup_before [get_property $endpoint slack_max]
    set master [[$inst getMaster] getName]
    if {[try_removal $inst $ends $endpoint $setup_before]} {
      incr removed
      lappend touched_nets [$input_net getName]
      puts $changes "removed $name $master"
      continue
    }
    set new_master [try_swap $inst $ends $endpoint $setup_before]
    if {$new_master ne ""} {
      set resized($name) $new_master
      lappend touched_nets [$input_net getName] [$output_net getName]
      puts $changes "resized $name $master $new_master"
    }
  }
}
close $changes
puts "recover: $removed hold cells removed, [array size resized] resized"
report_stage_figures recover_estimate

# Legalize the resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists resized([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "recover: wires of $rerouted nets taken up"
global_route -end_incremental

# Clear a stop file left by an earlier route, then route
file delete -force $results/stop_route
route_until_stopped $results/reports/${to}_route_drc.rpt $results/stop_route

# Save the routed edits; the next stage routes them clean in a session of its own
save_stage $to

# Top port register clocks on the mended routes
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# The registers on port paths must clock within 5% of the period (34 ps) of their mean
# arrival at every corner. The reset trunk's registers (reset_trunk, core_released,
# reset_column[0]) stand beside column 0's clock tap and hang on its leaves, which
# clock about 35 ps before the mean at SS (sign-off's clocks check, run R142; the mean
# is taken halfway between the early and late arrivals). This stage gives each port
# register that stands more than the window less a margin before the mean at either
# corner a clock buffer of its own, repairs hold behind it, and takes up the touched
# nets' wires, so that the next finishing stage routes them.

set ::clock_tree_built 1
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "6_8_mend"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "6_8_clock"}]
set parasitics [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "$results/6_7_finish.spef"}]
load_stage_corners $from $parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window and the margin kept inside it, in ps, and the clock delay cell
set port_window [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_margin 10.0
set port_clock_cell BUFx2_ASAP7_75t_SL

# Registers on port paths of clk: ends of paths from the inputs and starts of paths to
# the outputs
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1] {
  set clock [$path_end target_clk]
  if {$clock ne "NULL" && [get_full_name $clock] eq "clk"} {
    set inst [get_cells -of_objects [$path_end pin]]
    dict set port_registers [get_full_name $inst] $inst
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set clock [$path_end startpoint_clock]
  if {$clock ne "NULL" && [get_full_name $clock] eq "clk"} {
    set inst [get_cells -quiet -of_objects [$path_end startpoint]]
    if {$inst ne "" && [get_full_name $inst] ne ""} {
      dict set port_registers [get_full_name $inst] $inst
    }
  }
}

puts "clock: [dict size $port_registers] registers on port paths of clk"

# Clock arrival of a register at a corner, halfway between the early arrival (which its
# setup check takes) and the late one (its hold check), as sign-off takes it. Only paths
# that clk launches count: the reset synchronizer's first stage feeds the second under
# a maximum delay, whose check has no clock.
proc clock_arrival {inst corner} {
  set data [get_pins -quiet -of_objects $inst -filter "name == D"]
  if {$data eq ""} {
    return ""
  }
  set clock [get_clocks clk]
  set setup [lindex [find_timing_paths -from $clock -to $data -path_delay max -scenes $corner] 0]
  set hold [lindex [find_timing_paths -from $clock -to $data -path_delay min -scenes $corner] 0]
  if {$setup eq "" || $hold eq ""} {
    return ""
  }
  return [expr {([$setup target_clk_delay] + [$hold target_clk_delay]) / 2.0 * 1e12}]
}

proc port_spread {registers corner} {
  set arrivals [dict create]
  set sum 0.0
  dict for {name inst} $registers {
    set arrival [clock_arrival $inst $corner]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
  }
  return [list [expr {$sum / [dict size $arrivals]}] $arrivals]
}

# Registers that stand too far from the mean at either corner
set movers [dict create]
foreach corner {slow fast} {
  lassign [port_spread $port_registers $corner] mean($corner) arrivals($corner)
  set worst 0.0
  dict for {name arrival} $arrivals($corner) {
    set offset [expr {$arrival - $mean($corner)}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < $port_margin - $port_window} {
      puts [format "clock: %s at %s clocks %+.1f ps from the mean" $name $corner $offset]
      dict set movers $name [dict get $port_registers $name]
    } elseif {$offset > $port_window - $port_margin} {
      puts [format "clock: %s at %s clocks %+.1f ps from the mean, too late for a delay to mend" $name $corner $offset]
    }
  }
  puts [format "clock: %s mean %.1f ps over %d registers, widest %.1f ps from it (window %.1f ps)" $corner \
    $mean($corner) [dict size $arrivals($corner)] $worst $port_window]
}
puts "clock: [dict size $movers] port registers early by more than the window less $port_margin ps"

# Delay each such register's clock by a buffer of its own beside it. Moved onto the
# interface's leaves instead, the registers of the reset trunk came 33 to 37 ps later
# and took that from the outputs that the core reset gates (a trial on R141).
remove_fillers
set block_masters [dict create]
foreach db_inst [$block getInsts] {
  dict set block_masters [$db_inst getName] [[$db_inst getMaster] getName]
}
global_route -start_incremental
set touched {}
dict for {name inst} $movers {
  set db_inst [$block findInst $name]
  set clock_iterm [$db_inst findITerm CLK]
  lappend touched [$clock_iterm getNet]
  lassign [$db_inst getLocation] x y
  insert_buffer -buffer_cell $port_clock_cell -load_pins [get_pins -of_objects $inst -filter "name == CLK"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_clock -net_name port_clock_net
  lappend touched [$clock_iterm getNet]
}
foreach corner {slow fast} {
  lassign [port_spread $port_registers $corner] after_mean after_arrivals
  dict for {name inst} $movers {
    puts [format "clock: %s at %s now %+.1f ps from the mean (was %+.1f)" $name $corner \
      [expr {[dict get $after_arrivals $name] - $after_mean}] [expr {[dict get $arrivals($corner) $name] - $mean($corner)}]]
  }
}

# Repair hold on the delayed registers' inputs, with the new clock nets timed on estimates
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -allow_setup_violations
set changed {}
foreach db_inst [$block getInsts] {
  set name [$db_inst getName]
  if {![dict exists $block_masters $name] || [dict get $block_masters $name] ne [[$db_inst getMaster] getName]} {
    lappend changed $db_inst
  }
}
puts "clock: [llength $changed] cells new or resized by the hold repair"

# Legalize the new cells alone
set locked {}
foreach db_inst [$block getInsts] {
  if {[$db_inst getPlacementStatus] eq "PLACED" && $db_inst ni $changed} {
    $db_inst setPlacementStatus LOCKED
    lappend locked $db_inst
  }
}
detailed_placement
foreach db_inst $locked {
  $db_inst setPlacementStatus PLACED
}
check_placement -verbose
foreach db_inst $changed {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

# Take up the touched nets' wires, so that the finishing stage routes them
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "clock: wires of $rerouted nets taken up"
global_route -end_incremental

save_stage $to

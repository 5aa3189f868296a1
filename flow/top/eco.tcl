# Top timing ECO on the routed layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# Load the recovered top with the parasitics extracted as sign-off extracts them
set ::clock_tree_built 1
# Stages read and written, as in the recovery
set from [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : "6_1_recover"}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "6_2_eco"}]
load_stage_corners $from $results/$from.spef
set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_stage_figures eco_before
puts "eco: [narrow_hold_ends] ends under the hold margin of $hold_margin ps before the edits"

# Note each cell's master, so that new and resized cells can be told apart afterwards
set block [ord::get_db_block]
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair slew and capacitance, then setup at the slow corner, with no cell moved, shrunk
# or cloned and the clock tree left alone. Allowed all its moves here, repair shrank
# 799 cells and moved others, and the rerouted top lost 53 ps of setup against the
# repair's own estimate (run R38).
# Put a buffer back on every input port that meets logic directly. The repair on the
# extracted routes took out the held port buffers of apb_psel and apb_penable (run R41).
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -buffer_name input_port_buffer -net_name input_port_net
  puts "eco: $name buffered at its port"
}

# Price the wires of the nets that repair touches 25% above the platform's signal wire.
# At its own price, the second round's repair read the worst end at -2.2 ps and its new
# routes gave -34.0 ps, with 19 slew misses left (run R82); at 1.25 times, -4.9 and
# -23.5 ps, with 2 slew misses (run R83). The nets it does not touch keep their
# extracted parasitics.
set eco_wire_scale 1.25
set_wire_rc -signal -resistance [expr {3.23151E-02 * $eco_wire_scale}] \
  -capacitance [expr {1.73323E-01 * $eco_wire_scale}]
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
repair_design

# Repair the scan enable network on its routed wires, with the enable switching and the
# network's hold released for the repair alone. Held since placement and constant under
# case analysis, it reached 274 scan enable pins with up to 296 ps of slew at SS (run R42).
set enable_cells {}
set enable_nets [list [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set frontier $enable_nets
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
        continue
      }
      lappend enable_cells [get_full_name $cell]
      set output [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      lappend enable_nets $output
      lappend next $output
    }
  }
  set frontier $next
}
unset_dont_touch [get_cells $enable_cells]
unset_dont_touch [get_nets $enable_nets]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $data_slew_margin
set_case_analysis 0 [get_ports scan_en]
puts "eco: scan enable network of [llength $enable_cells] cells repaired on its routes"
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
unset_dont_use $hold_cells

# Repair hold at both corners with the B0 margin, at the ends that miss it alone. Left to
# keep slack in hand at the others, repair added 5,861 hold cells to lift the worst end
# from 7.8 to 8.1 ps (run R39). Hold goes first where an end has too little setup slack
# for both, as in the repair behind the tree.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -allow_setup_violations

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
puts "eco: [llength $changed] cells new or resized, [llength $touched_nets] nets touched"
file mkdir $results/reports
set changes [open $results/reports/${to}_cells.txt w]
foreach inst $changed {
  set name [$inst getName]
  puts $changes "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : {new}}] [[$inst getMaster] getName]"
}
close $changes
report_stage_figures eco_estimate

# Legalize the changed cells alone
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

# Take up the touched nets' wires; the finishing stage routes them in a session of its own
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken up"
global_route -end_incremental

save_stage $to

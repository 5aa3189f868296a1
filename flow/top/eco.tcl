# Top timing ECO on the routed layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)

# Load the recovered top with the parasitics extracted as sign-off extracts them
set ::clock_tree_built 1
load_stage_corners 6_1_recover $results/6_1_recover.spef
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
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_size_down \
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
set changes [open $results/reports/eco_cells.txt w]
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

save_stage 6_2_eco

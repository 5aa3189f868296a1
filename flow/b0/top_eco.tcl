# Top B0 timing ECO

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/b0/settings.tcl
source $::env(FLOW_DIR)/b0/eco_steps.tcl
set a0 $::env(A0_TOP_BUILD)
file mkdir $results/reports

# The first round works on the routed A0 top, a second on the routed first round, with
# its extraction: the first round's repair times the nets that it touches on estimates,
# and their routes came out up to 10 ps slower (run R124). Each round writes STAGE_TO.
set round [expr {[info exists ::env(B0_ROUND)] ? $::env(B0_ROUND) : 1}]
set to [expr {[info exists ::env(STAGE_TO)] ? $::env(STAGE_TO) : "6_2_eco"}]
if {$round == 1} {
  set start_db $a0/final.odb
  set start_spef $a0/final.spef
} else {
  set start_db $results/$::env(STAGE_FROM).odb
  set start_spef $results/$::env(STAGE_FROM).spef
}

# Load the routed top at both corners, on its extraction and the B0 tile's views.
# The wires are annotated ahead of the constraints, whose port budgets follow the
# clock arrival.
define_corners slow fast
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_fast_lib]] {
  read_liberty -corner fast $lib
}
read_db $start_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
route_clock_trunk
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
read_sdc $top_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
report_eco_figures eco_before

# Note the cells, the A0 ends near or under zero and keep the clock network as built.
# A second round reads the A0 slacks that the first wrote.
if {$round == 1} {
  set a0_slacks [setup_slacks 100]
  set channel [open $results/reports/a0_slacks.txt w]
  dict for {end slack} $a0_slacks {
    puts $channel [list $end $slack]
  }
  close $channel
} else {
  set a0_slacks [dict create]
  set channel [open $results/reports/a0_slacks.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set a0_slacks {*}$line
  }
  close $channel
}
remove_fillers
set notes [note_cells $block]
set held [hold_clock_network $block]
global_route -start_incremental

# Repair data-net slew. The smallest buffers are kept out, because chains of them on
# the long stream nets cost up to 150 ps of setup at 80 ps.
# Price the wires of the nets that the ECO touches 25% above the platform's signal wire,
# as the A0 top's ECO does. At the platform's price, the ECO read -8.1 ps at SS on its
# estimate and its new routes gave -27.8 ps, at a configuration input of tile 4 whose
# net the slew repair had rebuffered (run R116). The nets it does not touch keep their
# extracted parasitics.
set b0_wire_scale 1.25
set_wire_rc -signal -resistance [expr {3.23151E-02 * $b0_wire_scale}] \
  -capacitance [expr {1.73323E-01 * $b0_wire_scale}]
set hold_cells [get_lib_cells */HB*]
set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_*}]
set_dont_use $hold_cells
set_dont_use $small_buffers
repair_design -slew_margin $eco_slew_margin

# Repair the scan enable network
repair_scan_enable $eco_slew_margin
unset_dont_use $small_buffers
puts "eco: [llength [changed_cells $block $notes]] cells new or resized after the slew repair"

# Repair setup at the slow corner on the cells in place, on the paths into the ends
# that the edits left under their A0 slack alone. Free to work on every end, the
# repair also worked on the A0 top's own misses and changed 2,156 more cells than the
# slew repair (run R99). Threshold swaps are left out, because the global router takes
# up the wires of every cell whose master changes, and 5,551 swaps in one trial left
# 6,535 violations that the router could not clear.
# The repair keeps this much in hand at the ends it works on: its estimates of the nets
# it touches, priced 25% up, came out about 9 ps faster than their routes in both rounds
# (runs R124, R125: -8.1 to -18.2 ps and -7.7 to -16.2 ps at the worst end).
set degraded_margin 10
proc repair_degraded_setup {block a0_slacks} {
  set ends {}
  dict for {end slack} [setup_slacks $::degraded_margin] {
    set before [expr {[dict exists $a0_slacks $end] ? [dict get $a0_slacks $end] : 1e9}]
    if {$slack < min($before, $::degraded_margin) - 0.5} {
      lappend ends $end
    }
  }
  puts "eco: [llength $ends] ends under $::degraded_margin ps and under their A0 setup slack"
  if {[llength $ends] == 0} {
    return
  }
  set held [hold_off_paths $block $ends]
  repair_timing -setup -setup_margin $::degraded_margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_vt_swap
  release_held $held
}
repair_degraded_setup $block $a0_slacks
unset_dont_use $hold_cells
puts "eco: [llength [changed_cells $block $notes]] cells new or resized after the setup repair"

# Repair hold at the ends that miss, with scan_en free so that shift paths count too.
# Hold goes first where an end has too little setup slack for both, as in the A0
# repair behind the tree.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $top_hold_margin -hold_missed_only -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength [changed_cells $block $notes]] cells new or resized after the hold repair"

# Take back at the slow corner what the hold cells took
set_dont_use $hold_cells
repair_degraded_setup $block $a0_slacks
unset_dont_use $hold_cells
release_clock_network $held

# Repair puts a resized cell where its new width fits: at the west edge it moved a
# buffer sized up from BUFx6f to BUFx12f by 5.9 um (run R86). Such a cell takes back
# its master and place from before the round.
set restored 0
dict for {name note} $notes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $note master x y
  lassign [$inst getOrigin] new_x new_y
  if {hypot($new_x - $x, $new_y - $y) / double([$block getDbUnitsPerMicron]) > $max_move} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrigin $x $y
    incr restored
  }
}
puts "eco: $restored cells moved over $max_move um by repair take back their master and place"

# List the changes
set changed [changed_cells $block $notes]
puts "eco: [llength $changed] cells new or resized"
write_changes $results/reports/${to}_cells.txt $changed $notes
report_eco_figures eco_estimate

# Legalize the changed cells and take up their nets' wires. The finishing stage routes
# them in a session of its own. The placer bounds a move in x and in y alike: whole
# microns whose diagonal stays within the limit (4 and 2 um: 4.5 um) keep each move
# of the legalization within it. A second round moves half as far, 2 and 1 um, since
# its moves add to the first's (largest 2.16 um, run R117); the change count checks the
# sum against the A0 layout.
set move_scale [expr {$round == 1 ? 1.0 : 0.5}]
legalize_changed $block $changed [list [expr {int(0.8 * $max_move * $move_scale)}] \
  [expr {int(0.4 * $max_move * $move_scale)}]]
take_up_wires $changed $notes
global_route -end_incremental

save_stage $to

# Clock tree

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 0
open_stage_corners $::env(TILE_BUILD)/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the port buffers from hold cells to plain buffers. Placement took the
# smallest buffer, a hold cell, and hold repair needs those elsewhere.
set port_buffer [$db findMaster $port_buffer_cell]
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst swapMaster $port_buffer
      incr swapped
    }
  }
}
puts "Port buffers swapped from hold cells: $swapped"
detailed_placement

# Take the SRAM clock gates off the clock net, so the tree balances registers alone
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      set clock_pin [$gate findITerm CLK]
      set root_net [$clock_pin getNet]
      $clock_pin disconnect
      lappend sram_gates $gate
    }
  }
}
puts "SRAM clock gates held out of the tree: [llength $sram_gates]"
if {[llength $sram_gates] != 8} {
  error "expected 8 SRAM clock gates"
}

# Build the register tree
build_clock_trees $clock_sink_slew $clock_skew_limit -buf_list $clock_tree_cells
estimate_parasitics -placement

# Aim the SRAM clocks ahead of the mean register clock
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival clk slow]
set target [expr {$register_arrival - $sram_clock_lead}]
puts [format "Mean register clock arrival %.1f ps, SRAM clock target %.1f ps" $register_arrival $target]

proc sram_clock_arrival {gate} {
  return [get_property [get_pins [dict get $::macro_clock_pins $gate]] arrival_max_rise]
}

proc add_branch_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block $master $name]
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

set branch_cells {}
set macro_clock_pins {}

# Drive each macro's heavy clock pin from a strong buffer at the pin, behind a
# gate one size up from the wrapper's
set gate_master [$db findMaster $sram_clock_gate_cell]
foreach gate $sram_gates {
  $gate swapMaster $gate_master
  set gated_net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  set macro_iterm ""
  foreach iterm [[$block findNet [get_full_name $gated_net]] getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster $sram_master]} {
      set macro_iterm $iterm
    }
  }
  dict set macro_clock_pins $gate [[$macro_iterm getInst] getName]/clk
  set pin_box [$macro_iterm getBBox]
  set driver [insert_buffer -buffer_cell $sram_clock_driver_cell -net $gated_net \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
    -buffer_name sram_clock_driver -net_name sram_clock_driver]
  lappend branch_cells [get_full_name $driver]
}

# Build the SRAM branch off the clock port: one buffer at the pin, a repeater and
# a buffer at the gates of each short edge, so the register tree keeps its own load
set branch_master [$db findMaster $sram_branch_cell]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {double([$clock_pin_box xMin]) / $dbu}]
set root_y [expr {double([$clock_pin_box yMin]) / $dbu - 3.0}]
set branch_root [add_branch_buffer sram_clock_root $branch_master $root_x $root_y $root_net]
lappend branch_cells sram_clock_root
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
foreach side {west east} {
  set members {}
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $sram_gates {
    lassign [$gate getLocation] x y
    set x [expr {double($x) / $dbu}]
    if {($side eq "west") == ($x < $die_middle)} {
      lappend members $gate
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
  }
  set side_x [expr {$sum_x / [llength $members]}]
  set side_y [expr {$sum_y / [llength $members]}]
  set middle_net [add_branch_buffer sram_clock_${side}_middle $branch_master \
    [expr {($root_x + $side_x) / 2}] [expr {($root_y + $side_y) / 2}] $branch_root]
  set side_net [add_branch_buffer sram_clock_$side $branch_master $side_x $side_y $middle_net]
  lappend branch_cells sram_clock_${side}_middle sram_clock_$side
  foreach gate $members {
    [$gate findITerm CLK] connect $side_net
  }
}
detailed_placement
estimate_parasitics -placement

# Pad each gate with buffers until its macro clock falls in the window
foreach gate $sram_gates {
  set pads 0
  while {[sram_clock_arrival $gate] < $target - $sram_clock_window && $pads < 12} {
    set gate_pin [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] x y
    set pad [insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins $gate_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    lappend branch_cells [get_full_name $pad]
    estimate_parasitics -placement
    incr pads
  }
  puts [format "SRAM gate %s: %d buffers, macro clock at %.1f ps" \
    [$gate getName] $pads [sram_clock_arrival $gate]]
}
set_dont_touch [get_cells $branch_cells]
global_connect
detailed_placement
estimate_parasitics -placement

# Report the tree against the registers
report_clock_skew
report_clock_latency
foreach macro [get_cells -filter "ref_name == $sram_master"] {
  puts [format "SRAM clock %s: %.1f ps" [get_full_name $macro] [get_property [get_pins [get_full_name $macro]/clk] arrival_max_rise]]
}
report_check_types -max_slew -violators -max_count 20

# Time the ports against the tree before reporting
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
report_stage_figures 4_1_cts

save_stage 4_1_cts

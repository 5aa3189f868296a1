# Flat timing of the engine across its tiles

# Read one corner's cells, the SRAM and both levels' routed netlists
set corner $::env(FLAT_CORNER)
source $::env(FLOW_DIR)/common/platform.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kva_engine

# Read the parasitics of each instance, then the constraints of the mode with the tree
# built, and the parasitics once more. The port budgets take as reference the register
# nearest the mean clock arrival when the constraints are read, so the wires must be
# annotated by then.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == kva_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# In func and capture, case analysis holds scan_en at 0. A scan flop's next state then
# does not depend on its SI pin, yet the cell's model checks SI's setup and hold
# whatever SE holds, so the chain's links are timed as if they were data. Cut the
# timing checks at SI only where both are shown here: the master's next_state, read from
# the Liberty file, takes the same value for SI = 0 and SI = 1 at every D when SE = 0,
# and the instance's SE pin reads a constant 0 in this mode. A flop that fails either
# keeps its SI checks.
source [file join [file dirname [info script]] scan_cut.tcl]
if {$::env(FLAT_MODE) in {func capture}} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set masters [lsort -unique [lmap cell $scan_flops {get_property $cell ref_name}]]
  set next_states [next_state_of [corner_libs $corner] $masters]
  set proven {}
  foreach master $masters {
    if {[dict exists $next_states $master] && [ignores_si [dict get $next_states $master]]} {
      lappend proven $master
    } else {
      puts "flat: $master keeps its SI checks: next_state not found or depends on SI at SE = 0"
    }
  }
  set cut {}
  set kept 0
  foreach cell $scan_flops {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] ni $proven} {
      incr kept
      continue
    }
    with_output_to_variable text {report_constant [get_pins $name/SE]}
    if {[reads_zero $text]} {
      lappend cut [get_pins $name/SI]
    } else {
      incr kept
    }
  }
  if {[llength $cut] > 0} {
    set_false_path -to $cut
  }
  puts "flat: SI checks cut at [llength $cut] scan flops whose SE reads 0 and whose next_state ignores SI there; $kept flops keep them"
}

# Report
puts "flat: $::env(FLAT_MODE) $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary

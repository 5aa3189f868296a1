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

# Port budgets count from the mean clock arrival at the engine's own registers, as the
# integration notes define them and as the engine's sign-off times them, where the tiles
# are macros. The constraints take the reference from at_mean_arrival in the sign-off
# command's sdc.tcl, which ranks every register in the session: here that would be the
# tiles' registers too, about four in five of all, whose mean lies well before the
# engine's (the record of run R155 gives both). So, in this session only, at_mean_arrival
# is replaced as soon as the constraints have sourced sdc.tcl by flat_port_reference,
# which ranks the rising-edge registers outside the tile instances alone and takes the
# one nearest their mean, midway between early and late arrival.
proc flat_port_reference {clock} {
  set tiles [lmap cell [get_cells -filter "ref_name == kva_tile" *] {get_full_name $cell}]
  if {[llength $tiles] == 0} {
    error "flat: no tile instance found, so the engine's own registers can't be told apart"
  }
  # Arrivals through the built tree, as the constraints read them with the tree built
  foreach other [all_clocks] {
    if {![get_property $other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set own {}
  set all_sum 0.0
  set all_count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set clocks_out 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set clocks_out 1
      }
    }
    if {$clocks_out} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "flat: [get_full_name $pin] has no clock arrival"
    }
    set time [expr {($early + $late) / 2.0}]
    set all_sum [expr {$all_sum + $time}]
    incr all_count
    set name [get_full_name $pin]
    set inside 0
    foreach tile $tiles {
      if {[string first "$tile/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend own [list $name $time $pin]
    }
  }
  if {[llength $own] == 0} {
    error "flat: no register of the engine's own on clock [get_name [get_clocks $clock]]"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $own {lindex $item 1}]] / [llength $own]}]
  set ranked [lmap item $own {list [expr {abs([lindex $item 1] - $mean)}] {*}$item}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name time pin
  puts [format "flat: port reference of %s: %s at %.1f ps; mean %.1f ps over the engine's %d registers, %.1f ps over all %d with the tiles'" \
    [get_name [get_clocks $clock]] $name $time $mean [llength $own] [expr {$all_sum / $all_count}] $all_count]
  return [list -clock [get_name [get_clocks $clock]] -reference_pin $pin]
}
proc flat_after_source {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
    return
  }
  if {[info commands ::flat_sdc_at_mean_arrival] ne ""} {
    rename ::flat_sdc_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::flat_sdc_at_mean_arrival
  proc ::at_mean_arrival {clock} { flat_port_reference $clock }
  puts "flat: at_mean_arrival ranks the engine's own registers in this session"
}
trace add execution source leave flat_after_source

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info commands ::flat_sdc_at_mean_arrival] eq ""} {
  error "flat: the constraints did not source sdc.tcl, so the port reference was not set as the integration notes define it"
}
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

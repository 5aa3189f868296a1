# Top detailed placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global

# Buffer the ports with plain buffers. The smallest buffer is a hold cell, which hold
# repair needs elsewhere and the recovery stage would take out.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell

# Hold the port buffers. Setup repair took out those of apb_psel and apb_penable, and
# hold repair made the res_ready buffer a 144 ps delay cell (run R31).
set port_buffers {}
foreach port [get_ports *] {
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] {
    if {[get_property $cell ref_name] eq $port_buffer_cell} {
      lappend port_buffers [get_full_name $cell]
    }
  }
}

# Buffer the inputs that buffer_ports passes by. It left apb_psel and apb_penable
# without a buffer (run R42), and the clocks and test inputs get their own trees.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk pclk scan_en test_mode}} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] ref_name] eq $port_buffer_cell} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -buffer_name input_port_buffer -net_name input_port_net]
  lappend port_buffers [get_full_name $buffer]
  puts "place: $name buffered at its port"
}
set port_buffers [lsort -unique $port_buffers]
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers held"

# Buffer scan_en at its port and build its tree by location, leaves first. Left to
# repair alone, the tree had leaf buffers 190 um from their loads and 630 ps of slew at
# scan enable pins once routed (run R31).
insert_buffer -buffer_cell $scan_enable_root_cell -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name scan_en_root -net_name scan_en_root_net
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order pins along bands of rows, alternating direction, and cut them into groups of
# at most the fanout whose pins lie within the span of the group's first
proc location_groups {iterms fanout span} {
  set keyed {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set band [expr {($y - $::core_bottom) / round($::scan_enable_band * $::dbu)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set groups {}
  set group {}
  set limit [expr {round($span * $::dbu)}]
  foreach entry $keyed {
    lassign $entry band along x y iterm
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_x first_y
      if {[llength $group] >= $fanout || abs($x - $first_x) > $limit || abs($y - $first_y) > $limit} {
        lappend groups $group
        set group {}
      }
    }
    lappend group [list $x $y $iterm]
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

set root_inst [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set root_net [[$root_inst findITerm Y] getNet]

# Take the enable's loads off the buffers that synthesis put behind the port
set loads {}
set old_buffers {}
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [$inst findITerm Y] ne "NULL"} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set frontier $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "place: [llength $old_buffers] buffers taken off the scan enable's [llength $loads] loads"
set span $scan_enable_span
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_buffer : $scan_enable_root_cell}]]
  set next_loads {}
  set index 0
  foreach group [location_groups $loads $scan_enable_fanout $span] {
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master $name]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next_loads [$buffer findITerm A]
    incr index
  }
  puts "place: scan enable tree level $level, $index buffers"
  set loads $next_loads
  set span [expr {$span * 3}]
  incr level
}
detailed_placement

# Repair the tree's slew with the enable switching. Case analysis holds it constant in
# the functional constraints, and both repair and the wire estimate leave a constant net
# alone, so the case is lifted before the estimate. Estimated with it in place, the
# enable's root net carried no wire, and once routed it reached the tree with 1.3 ns of
# slew (run R34). Hold cells stay out, since the recovery stage counts them as hold
# repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $data_slew_margin
unset_dont_use [get_lib_cells */HB*]
set_case_analysis 0 [get_ports scan_en]

# Hold the scan enable network, from the port through its buffers and inverters, since
# later repairs see its constant nets as free to shrink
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
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend enable_nets [get_full_name $output]
      lappend next [get_full_name $output]
    }
  }
  set frontier $next
}
set_dont_touch [get_cells $enable_cells]
set_dont_touch [get_nets $enable_nets]
puts "place: scan enable network held, [llength $enable_cells] cells and [llength $enable_nets] nets"

# Repair setup at the slow corner, with the hold cells kept out as above: let in, they
# served as 2,697 of the rebuffers, and the hold-cell count took them for hold repair
# (run R150)
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -verbose
unset_dont_use [get_lib_cells */HB*]

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set keepout [[lindex [$block getObstructions] 0] getBBox]
set keepout_area [expr {[$keepout dx] * double([$keepout dy]) / $dbu / $dbu}]
puts [format "place: %d cells, %.1f um2, utilization %.2f %% of the core less tiles and keep-out, %.2f %% with the tiles" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place

# Top clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 0
load_stage_corners 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Remove buffer chains that nothing drives. The scan stitch emptied the nets that
# synthesis had tied to the tiles' scan pins, and placement repair then buffered them.
proc undriven_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getBTermCount] > 0} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      lappend found [$net getName]
    }
  }
  return $found
}
set removed 0
foreach name [undriven_nets] {
  set net [$block findNet $name]
  set loads [$net getITerms]
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set next [$output getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {[$next getBTermCount] > 0} {
      break
    }
    set loads [$next getITerms]
  }
}
set empty {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    lappend empty $net
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
puts "cts: $removed buffers removed from undriven chains, [llength [undriven_nets]] undriven nets left"

# Move each clock gate to the middle of its registers. Placement leaves some gates next
# to their enable logic, up to 340 um from the column they clock, which puts the gated
# branch on another column's tap and breaks the common clock path (run R19).
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr gates_moved
  }
}
detailed_placement
puts "cts: $gates_moved clock gates moved to the middle of their registers"

# Find the columns: each tap sits at its tiles' clock pins
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    regexp {\\?\[(\d+)\\?\]} [$inst getName] -> head
    dict set tiles $head $inst
  }
}
set column_x {}
set column_span {}
for {set column 0} {$column < $columns} {incr column} {
  set lower [dict get $tiles $column]
  set pin_box [[$lower findITerm clk] getBBox]
  lappend column_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set tile_box [$lower getBBox]
  lappend column_span [list [um [$tile_box xMin]] [um [$tile_box xMax]]]
}
set die_height [um [[$block getDieArea] yMax]]
set spine_y [expr {$die_height / 2.0}]
set interface_x [expr {[lindex $column_span 0 0] / 2.0}]
set keepout [[lindex [$block getObstructions] 0] getBBox]
puts "cts: column taps at [lmap x $column_x {format %.1f $x}], interface tap at [format %.1f $interface_x]"

# Positions of a repeated line along the spine, with a repeater on each side of the
# keep-out in place of one inside it
proc line_positions {x_from x_to} {
  set x1 [expr {[um [$::keepout xMin]] - 3}]
  set x2 [expr {[um [$::keepout xMax]] + 3}]
  set hops [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk_spacing)))}]
  set positions {}
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$x_from + ($x_to - $x_from) * $hop / double($hops)}]
    if {$x > $x1 && $x < $x2} {
      lappend positions {*}[expr {$x_to > $x_from ? [list $x1 $x2] : [list $x2 $x1]}]
    } else {
      lappend positions $x
    }
  }
  return $positions
}

proc add_clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $output_net
}

# Run a repeated line along the spine from x_from to x_to, returning the far net
proc trunk_line {name x_from x_to input_net} {
  set net $input_net
  set hop 0
  foreach x [line_positions $x_from $x_to] {
    set net [add_clock_buffer ${name}_[incr hop] $::trunk_cell $x $::spine_y $net]
  }
  return $net
}

# Take every sink off the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
puts "cts: [llength $sinks] sinks on clk"

# Feed the trunk at the middle of the spine, so the two arms reach mirrored columns
# together, from the clock pin on the south edge straight below that point
set trunk_cells {}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set feed_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[um [$pin_box yMax]] + 2.0}]
set root_net [add_clock_buffer clock_root $trunk_cell $feed_x $root_y $clock_net]
set hops [expr {max(1, int(ceil(($spine_y - $root_y) / $trunk_spacing)))}]
set feed_net $root_net
for {set hop 1} {$hop <= $hops} {incr hop} {
  set y [expr {$root_y + ($spine_y - $root_y) * $hop / double($hops)}]
  set feed_net [add_clock_buffer clock_feed_$hop $trunk_cell $feed_x $y $feed_net]
}
puts [format "cts: clock fed from the south edge at x %.1f in %d hops" $feed_x $hops]

# Build both arms, a tap buffer at each column, and the interface tap at the west end
set tap_nets {}
set west_net $feed_net
set west_x $feed_x
for {set column [expr {$columns / 2 - 1}]} {$column >= 0} {incr column -1} {
  set x [lindex $column_x $column]
  set west_net [trunk_line clock_west_$column $west_x $x $west_net]
  dict set tap_nets $column [add_clock_buffer clock_tap_$column $trunk_cell $x $spine_y $west_net]
  set west_x $x
}

# Hang the interface tap at the end of the west arm. Fed from the root through pads
# instead, its registers clocked 13 ps after the mean at SS and 24 ps before it at FF
# once routed, and the outputs that they launch missed setup by 168 ps behind output
# hold cells (run R29).
set west_net [trunk_line clock_west_interface $west_x $interface_x $west_net]
dict set tap_nets interface [add_clock_buffer clock_tap_interface $trunk_cell $interface_x $spine_y $west_net]

# Below the interface tap, split the region's 330 um height among taps of its own, each
# led from the interface tap by repeaters, so that the tree below each spans a share of
# the height. One tree over the whole west edge led long wires to the port registers,
# which clocked 18 ps before the registers' mean at SS and 31 ps after it at FF, and the
# hold cells that FF then needed at the AXI inputs took 30 ps of their setup at SS (run
# R53).
set interface_tap_nets {}
set interface_tap_y {}
set interface_tap_cells {}
if {$interface_taps > 1} {
  for {set k 0} {$k < $interface_taps} {incr k} {
    set y [expr {$die_height * (2 * $k + 1) / (2.0 * $interface_taps)}]
    set hops [expr {max(1, int(ceil(abs($y - $spine_y) / $interface_spacing)))}]
    set net [dict get $tap_nets interface]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set hop_y [expr {$spine_y + ($y - $spine_y) * $hop / double($hops)}]
      set net [add_clock_buffer clock_tap_interface_${k}_$hop $trunk_cell $interface_x $hop_y $net]
    }
    lappend interface_tap_nets $net
    lappend interface_tap_y $y
    lappend interface_tap_cells clock_tap_interface_${k}_$hops
  }
  puts "cts: interface region split among [llength $interface_tap_nets] taps at y [lmap y $interface_tap_y {format %.1f $y}]"
}
set east_net $feed_net
set east_x $feed_x
for {set column [expr {$columns / 2}]} {$column < $columns} {incr column} {
  set x [lindex $column_x $column]
  set east_net [trunk_line clock_east_$column $east_x $x $east_net]
  dict set tap_nets $column [add_clock_buffer clock_tap_$column $trunk_cell $x $spine_y $east_net]
  set east_x $x
}

# Hang each sink on the tap of its column, the interface region's on its own tap
proc tap_of {x} {
  if {$x < [lindex $::column_span 0 0]} {
    return interface
  }
  for {set column 0} {$column < $::columns} {incr column} {
    lassign [lindex $::column_span $column] low high
    if {$x >= $low - $::channel_width / 2 && $x < $high + $::channel_width / 2} {
      return $column
    }
  }
  return [expr {$x < [lindex $::column_span 0 0] ? 0 : $::columns - 1}]
}
# A column's control and candidate tap hangs on that column's tap wherever it stands, so
# that its clock path and its tiles' share the trunk. Hung by position, column 0's tap,
# placed a column east, took column 1's clock: its paths into tile 0 parted from the
# tile's clock at the west arm's first hop, and missed setup by up to 10.5 ps, where
# the common path gave back 25.8 ps (run R110).
proc served_column {inst} {
  if {[regexp {g_control_tap\\?\[(\d+)\\?\]\.} [$inst getName] -> column]} {
    return $column
  }
  return ""
}
set tap_sinks {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set tap [tap_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set served [served_column [$iterm getInst]]
  if {$served ne "" && $served in $columns_by_service} {
    set tap $served
  }
  if {$tap eq "interface" && [llength $interface_tap_nets] > 0} {
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 0
    for {set k 1} {$k < [llength $interface_tap_y]} {incr k} {
      if {abs($y - [lindex $interface_tap_y $k]) < abs($y - [lindex $interface_tap_y $nearest])} {
        set nearest $k
      }
    }
    $iterm connect [lindex $interface_tap_nets $nearest]
    dict incr tap_sinks interface_$nearest
  } else {
    $iterm connect [dict get $tap_nets $tap]
  }
  dict incr tap_sinks $tap
}
dict for {tap count} $tap_sinks {
  puts "cts: tap $tap drives $count sinks"
}

# Find the clock gates
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set apb_clock_net [[$block findBTerm pclk] getNet]
puts "cts: [llength $gated_nets] clock gates"

# Route the trunk on M6 and M7 at double width and spacing, since hops of 110 um on the
# lower layers cost 60 to 80 ps each at the slow corner
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $trunk_cells {
  set net [[$block findInst $name] findITerm Y]
  set net_name [[$net getNet] getName]
  assign_ndr -ndr clock_trunk -net $net_name
}
route_clock_trunk
set_dont_touch [get_cells $trunk_cells]
detailed_placement

# Build the gated branches and pclk first, then the trees below the taps, which then
# balance the gates by the branches behind them and the tiles by their views' latency
build_clock_trees $clock_sink_slew $clock_skew_limit \
  -clk_nets [lmap net [concat $gated_nets [list $apb_clock_net]] {$net getName}]
set tree_nets [dict values $tap_nets]
if {[llength $interface_tap_nets] > 0} {
  set tree_nets [concat [lsearch -all -inline -not -exact $tree_nets [dict get $tap_nets interface]] $interface_tap_nets]
}
build_clock_trees $clock_sink_slew $clock_skew_limit \
  -clk_nets [lmap net $tree_nets {$net getName}]
estimate_parasitics -placement

# Time the tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $top_sdc
estimate_parasitics -placement

# Registers below a clock net, through the tree's buffers and the clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gated [$inst findITerm GCLK]
      set output [$inst findITerm Y]
      if {$gated ne "NULL"} {
        lappend queue [$gated getNet]
      } elseif {[$master findMTerm CLK] ne "NULL"} {
        lappend found [string map {\\ {}} [$inst getName]]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# Measure a column tap by its tiles' clock pins, below which the tree builder has
# balanced the column's registers, and the interface tap by its registers
set tile_pins {}
for {set column 0} {$column < $columns} {incr column} {
  foreach head [list $column [expr {$column + $columns}]] {
    dict lappend tile_pins $column [string map {\\ {}} [[dict get $tiles $head] getName]]/clk
  }
}
proc tap_arrival {tap} {
  if {$tap eq "interface"} {
    set pins [lmap name $::interface_registers {string cat $name /CLK}]
  } else {
    set pins [dict get $::tile_pins $tap]
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set interface_registers [registers_below [dict get $tap_nets interface]]

# Pad the early taps until they meet the latest. The outer columns sit two trunk hops
# further out, and the interface region's registers do not wait for a tile's own tree.
proc pad_tap {tap target} {
  set tap_inst [$::block findInst clock_tap_$tap]
  lassign [$tap_inst getLocation] x y
  set pads 0
  while {[tap_arrival $tap] < $target - $::clock_tap_window && $pads < 16} {
    set pad [insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins clock_tap_$tap/A] \
      -location [list [um $x] [um $y]] -buffer_name clock_pad_$tap -net_name clock_pad_$tap]
    lappend ::pad_cells [get_full_name $pad]
    estimate_parasitics -placement
    incr pads
  }
  puts [format "cts: tap %s padded with %d buffers, at %.1f ps against %.1f" $tap $pads [tap_arrival $tap] $target]
}
set pad_cells {}
unset_dont_touch [get_cells $trunk_cells]
set column_target [tcl::mathfunc::max {*}[lmap column [lsearch -all -inline -not [dict keys $tap_nets] interface] {tap_arrival $column}]]
for {set column 0} {$column < $columns} {incr column} {
  pad_tap $column $column_target
}
set column_registers {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_registers {*}[registers_below [dict get $tap_nets $column]]
}
set register_sum 0.0
foreach name $column_registers {
  set register_sum [expr {$register_sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
}
set register_target [expr {$register_sum / [llength $column_registers]}]
puts [format "cts: column registers at %.1f ps on average" $register_target]

# Hold the columns back where the interface region's registers come later. Its tree
# spans the west edge a hop beyond column 0 and cannot come earlier, and the port
# budgets count from the mean of both: left alone, it clocked 36 ps after the columns
# at both corners (run R47).
proc column_register_mean {} {
  set sum 0.0
  foreach name $::column_registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::column_registers]}]
}
# Balance the interface region's own taps to the latest of them, since the tree below
# each balances only its own registers
proc mean_slow_arrival {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $registers])}]
}
if {[llength $interface_tap_nets] > 0} {
  set sub_registers [lmap net $interface_tap_nets {registers_below $net}]
  set sub_target 0.0
  foreach registers $sub_registers {
    if {[llength $registers] > 0} {
      set sub_target [expr {max($sub_target, [mean_slow_arrival $registers])}]
    }
  }
  foreach registers $sub_registers cell $interface_tap_cells {
    set pads 0
    lassign [[$block findInst $cell] getLocation] x y
    while {[llength $registers] > 0 && [mean_slow_arrival $registers] < $sub_target - $clock_tap_window && $pads < 16} {
      set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [get_pins $cell/A] \
        -location [list [um $x] [um $y]] -buffer_name clock_pad_interface -net_name clock_pad_interface]
      lappend pad_cells [get_full_name $pad]
      estimate_parasitics -placement
      incr pads
    }
    puts [format "cts: %s padded with %d buffers, its %d registers at %.1f ps against %.1f" $cell $pads \
      [llength $registers] [mean_slow_arrival $registers] $sub_target]
  }
}
set interface_lag [expr {[tap_arrival interface] - $register_target}]
if {$interface_lag > $clock_tap_window} {
  for {set column 0} {$column < $columns} {incr column} {
    pad_tap $column [expr {[tap_arrival $column] + $interface_lag}]
  }
  set register_target [column_register_mean]
  puts [format "cts: columns held back %.1f ps, their registers now at %.1f ps" $interface_lag $register_target]
}
pad_tap interface $register_target

# Compare the interface registers with the column registers at both corners
proc mean_arrival {registers corner} {
  set arrivals {}
  for {set index 0} {$index < [llength $registers]} {incr index 5} {
    set arrival [clock_arrival [get_pins [lindex $registers $index]/CLK] $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return -1
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach corner {slow fast} {
  puts [format "cts: %s corner, interface registers at %.1f ps and column registers at %.1f ps on average" \
    $corner [mean_arrival $interface_registers $corner] [mean_arrival $column_registers $corner]]
}

# The AXI inputs' registers against all registers, at both corners, before hold repair
proc axi_input_registers {} {
  set found {}
  foreach pin [get_fanout -from [get_ports -filter "direction == input" axi_*] -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -unique $found]
}
proc report_axi_skew {} {
  set axi [axi_input_registers]
  foreach corner {slow fast} {
    set axi_mean [mean_arrival $axi $corner]
    set all_mean [mean_arrival [concat $::interface_registers $::column_registers] $corner]
    puts [format "cts: %s corner, %d AXI input registers at %.1f ps, all registers at %.1f ps, %+.1f ps apart" \
      $corner [llength $axi] $axi_mean $all_mean [expr {$axi_mean - $all_mean}]]
  }
}
report_axi_skew

# Clock the east through-bus stage after the west stage that launches into it. The two
# stages hang on the trunk's two arms, so their clock paths part at the feed point, and
# the derates take about 75 ps from the 378 um hop between them, which no common path
# gives back; the east stage's own outputs had 240 ps to spare (run R53). Each level
# puts one buffer in front of the stage's clock pins on each net that reaches them.
proc stage_arrivals {region} {
  set arrivals {}
  foreach inst [[$::block findRegion $region] getRegionInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend arrivals [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}
proc median {values} {
  return [lindex $values [expr {[llength $values] / 2}]]
}
set lag_levels 0
if {[$block findRegion spine_east] ne "NULL" && [$block findRegion spine_west] ne "NULL"} {
  set west_median [median [stage_arrivals spine_west]]
  while {[median [stage_arrivals spine_east]] < $west_median + $spine_east_lag && $lag_levels < 8} {
    set stage_pins [dict create]
    foreach inst [[$block findRegion spine_east] getRegionInsts] {
      set clk [$inst findITerm CLK]
      if {$clk ne "NULL"} {
        dict lappend stage_pins [[$clk getNet] getName] $clk
      }
    }
    set level_buffers 0
    dict for {net_name iterms} $stage_pins {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set count [llength $iterms]
      set pins [get_pins [lmap iterm $iterms {string cat [string map {\\ {}} [[$iterm getInst] getName]] /CLK}]]
      set lag [insert_buffer -buffer_cell $spine_lag_cell -load_pins $pins \
        -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
        -buffer_name spine_lag -net_name spine_lag]
      lappend pad_cells [get_full_name $lag]
      incr level_buffers
    }
    estimate_parasitics -placement
    incr lag_levels
    puts [format "cts: east through-bus stage level %d, %d buffers, its registers at %.1f ps against the west stage's %.1f" \
      $lag_levels $level_buffers [median [stage_arrivals spine_east]] $west_median]
  }
}

# Clock the candidate stream's output registers later again, by levels of the lag buffer
# in front of their clock pins on each net that reaches them, until each is the given
# time behind where the tree put it
set cand_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $cand_output_registers $name] && [$inst findITerm CLK] ne "NULL"} {
    lappend cand_registers $inst
  }
}
proc least_lag {registers start} {
  set least 1e9
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set lag [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [dict get $start $name]}]
    set least [expr {min($least, $lag)}]
  }
  return $least
}
set cand_start [dict create]
foreach inst $cand_registers {
  set name [string map {\\ {}} [$inst getName]]
  dict set cand_start $name [get_property [get_pins $name/CLK] arrival_max_rise]
}
set cand_levels 0
while {[llength $cand_registers] > 0 && [least_lag $cand_registers $cand_start] < $cand_output_lag && $cand_levels < 4} {
  set register_pins [dict create]
  foreach inst $cand_registers {
    set clk [$inst findITerm CLK]
    dict lappend register_pins [[$clk getNet] getName] $clk
  }
  dict for {net_name iterms} $register_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    set pins [get_pins [lmap iterm $iterms {string cat [string map {\\ {}} [[$iterm getInst] getName]] /CLK}]]
    set lag [insert_buffer -buffer_cell $spine_lag_cell -load_pins $pins \
      -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
      -buffer_name cand_lag -net_name cand_lag]
    lappend pad_cells [get_full_name $lag]
  }
  estimate_parasitics -placement
  incr cand_levels
  puts [format "cts: candidate output registers level %d, %d buffers, each at least %.1f ps later" \
    $cand_levels [dict size $register_pins] [least_lag $cand_registers $cand_start]]
}

# Repeat clock wires whose far end is slow, such as branches led round the keep-out
set clock_pins [concat [get_pins clkbuf_*/A] [all_registers -clock_pins]]
set repeated 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $clock_repeat_slew} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set from [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
  set to [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
  set x [um [expr {([lindex $from 0] + [lindex $to 0]) / 2}]]
  set y [um [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  insert_buffer -buffer_cell $trunk_cell -load_pins $pin -location [list $x $y] \
    -buffer_name clock_repeater -net_name clock_repeater
  incr repeated
}
estimate_parasitics -placement
puts "cts: $repeated clock wires repeated for slew"

# Order each scan chain's core flops by clock leaf, now that the leaves exist, so that
# few scan links cross from one leaf to another and need hold cells in shift
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::run $scan_chains

set_dont_touch [get_cells [concat $trunk_cells $pad_cells]]
detailed_placement
global_connect
estimate_parasitics -placement

# Report the tree at the tiles' clock pins and at the top's registers
report_clock_skew
report_clock_skew -include_internal_latency
report_clock_latency
report_clock_latency -include_internal_latency
report_clock_latency -scenes fast
foreach head [lsort -integer [dict keys $tiles]] {
  set pin [get_pins [string map {\\ {}} [[dict get $tiles $head] getName]]/clk]
  puts [format "cts: tile %d clock pin at %.1f ps at the slow corner" $head [get_property $pin arrival_max_rise]]
}
report_check_types -max_slew -violators -max_count 20
report_stage_figures 4_1_cts

save_stage 4_1_cts

# Top global placement and scan stitch
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Find the through-bus stages of the fetch and control buses by name. The west stage
# takes the fetch bus's first stage, the control bus's first stage and its pad for the
# west columns; the east stage takes the second stages. Traced from the ports instead,
# the candidate input's own buffer was taken for the west stage and its bus register
# for the east stage, and the control bus's stages were left to wire length: the
# candidate bus ran out to 640 um and back, column 0's tap sat 230 um east of its pins,
# tile 4's start inputs missed setup by 13.1 ps, and the B0 ECO then met 440 hold misses
# at that tap and a 60 ps setup miss on the candidate bus (runs R130, R132).
proc spine_stage {sides} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set gated_register "u_(fetch|cand)_($sides)\\."
    set register "\[a-z_\]+_($sides)(_\[a-z\]+)?\[\\\[\\\$\]"
    if {[regexp "^u_fetch_spine\\.($gated_register|$register)" $name]} {
      lappend found $inst
    }
  }
  return $found
}
set west_stage [spine_stage {west|pad}]
set east_stage [spine_stage east]
puts "place: [llength $west_stage] west and [llength $east_stage] east through-bus cells"

# Hold the two through-bus stages where the plan puts them, since wire length alone left
# the west stage beside the port registers and the east stage short of the east half.
set keepout [lindex [$block getObstructions] 0]
set keepout_box [$keepout getBBox]
# The fences end 5 um beyond the keep-out's height, 10 um short of the tiles' pin edges.
# Ending 3 um short of them, the west fence's north-west corner, below tile 4's pin
# escapes, kept 79 router violations and 21 shorts after every router call (run R69).
set spine_low [expr {[$keepout_box yMin] - 5 * $dbu}]
set spine_high [expr {[$keepout_box yMax] + 5 * $dbu}]
set die_width [[$block getDieArea] xMax]
proc fence {name stage x1 y1 x2 y2} {
  if {[llength $stage] == 0} {
    return
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $stage {
    $region addInst $inst
  }
  puts [format "place: %s holds %d registers in %.1f %.1f %.1f %.1f" $name [llength $stage] \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}
# The west stage stands 30 um back from the keep-out, so its 1,300 wires can climb to M6
# before they cross it. Fenced against the keep-out's edge, they turned round its north-west
# corner in one place and left 565 router markers there (run R42).
fence spine_west $west_stage [expr {[$keepout_box xMin] - 66 * $dbu}] $spine_low [expr {[$keepout_box xMin] - 32 * $dbu}] $spine_high
fence spine_east $east_stage [expr {$die_width * 2 / 3 - 20 * $dbu}] $spine_low [expr {$die_width * 2 / 3 + 20 * $dbu}] $spine_high

# Put each port's register next to its pin before the rest is placed. The plan
# registers every port at its pin, and the budgets of 270 and 340 ps leave the
# register no room for a long wire. A port whose net fans out to more than a few
# registers (an enable such as res_ready) is left to the placer.
proc is_single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_register $inst]}]
}

proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      } elseif {[is_single_stage $inst]} {
        foreach load [[output_net $inst] getITerms] {
          if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            lappend cells $inst [$load getInst]
          }
        }
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend cells $inst
      } elseif {[is_single_stage $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [[$iterm getNet] getFirstOutput]
            if {$source ne "NULL" && [is_register [$source getInst]]} {
              lappend cells $inst [$source getInst]
            }
          }
        }
      }
    }
  }
  return $cells
}

set core_box [$block getCoreArea]
set pinned {}
foreach bterm [expr {$hold_port_registers ? [$block getBTerms] : {}}] {
  if {![regexp {^(axi_|cand_|res_|apb_|irq)} [$bterm getName]]} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0 || [llength $cells] > 4} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core_box xMin] + $dbu, min($x, [$core_box xMax] - 4 * $dbu))}]
  set y [expr {max([$core_box yMin] + $dbu, min($y, [$core_box yMax] - 2 * $dbu))}]
  foreach inst $cells {
    if {[$inst isFixed]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
  }
}
puts "place: [llength $pinned] port registers and their buffers held beside their pins"

# Hold each interface's logic in the west region beside its own pins: the output
# buffer by the result pins, the read manager by the AXI4 pins and the candidate
# input by the candidate pins. Left to wire length, the output buffer drifted into the
# spine and away from the registers at its pins, and in one region the size of the
# whole west strip its 512-bit select spread over 300 um.
set interface_east [$block getDieArea]
set interface_east [$interface_east xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set interface_east [expr {min($interface_east, [lindex [$inst getLocation] 0])}]
  }
}
set interface_east [expr {$interface_east - 2 * $dbu}]

proc pin_span {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
  }
  return [list $low $high]
}

proc members {pattern {except ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
      lappend found $inst
    }
  }
  return $found
}

set core_box [$block getCoreArea]
lassign [pin_span "res_*"] result_low result_high
lassign [pin_span "axi_*"] axi_low axi_high
lassign [pin_span "cand_*"] cand_low cand_high
set result_axi [expr {($result_high + $axi_low) / 2}]
set axi_cand [expr {($axi_high + $cand_low) / 2}]
set output_buffer {}
foreach inst [members "u_gather.*" "u_gather.g_column*"] {
  if {![regexp {^u_gather[.](control|chain)} [$inst getName]]} {
    lappend output_buffer $inst
  }
}
if {$fence_interfaces} {
fence interface_result $output_buffer \
  [$core_box xMin] [$core_box yMin] $interface_east $result_axi
fence interface_axi [members "u_axi_reader.*"] \
  [$core_box xMin] $result_axi $interface_east $axi_cand
fence interface_cand [members "u_cand_in.*"] \
  [$core_box xMin] $axi_cand $interface_east [$core_box yMax]
}

# Place
global_placement -timing_driven -density $place_density
report_design_area

# Free the port registers for legalization
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Follow a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops in a serpentine over stripes of rows, starting at the stripe nearest a point
proc order_from {start flops} {
  set stripe [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $inst $x]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {[llength $keys] > 0 && abs([lindex $start 1] - [lindex $keys end] * $stripe) < abs([lindex $start 1] - [lindex $keys 0] * $stripe)} {
    set keys [lreverse $keys]
  }
  set order {}
  set direction -increasing
  foreach key $keys {
    foreach item [lsort -integer $direction -index 1 [dict get $rows $key]] {
      lappend order [lindex $item 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a segment
proc end_off_sync {order first_stages} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {[lsearch -exact $first_stages [lindex $order $i]] < 0} {
      break
    }
  }
  if {$i < 0} {
    error "scan segment holds only synchronizer first stages"
  }
  if {$i != $last} {
    set inst [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $inst
    puts "scan: moved [$inst getName] to a segment end in place of a synchronizer first stage"
  }
  return $order
}

# Sort scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] flops on clock '$clock'"
}
if {[dict size $domains] > 2 || ![dict exists $domains clk]} {
  error "scan: expected flops on clk and at most pclk, found [dict keys $domains]"
}
set core_flops [dict get $domains clk]
set apb_flops [expr {[dict exists $domains pclk] ? [dict get $domains pclk] : {}}]

# Start points behind a pin: registers and ports, through a few levels of logic
proc start_points {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend found [list register $inst]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Port behind a pin through buffers and inverters alone
proc buffered_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [lmap input [[$driver getInst] getITerms] {
      expr {[$input isInputSignal] ? $input : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find synchronizer first stages: D from another clock's register, or straight from a reset port.
# The synchronized resets reach every D through logic, so only a buffered path counts there.
set first_stages {}
foreach clock [dict keys $domains] {
  foreach inst [dict get $domains $clock] {
    if {[lsearch -exact $async_ports [buffered_port [$inst findITerm D]]] >= 0} {
      lappend first_stages $inst
      continue
    }
    foreach start [start_points [$inst findITerm D]] {
      lassign $start kind item
      if {$kind eq "register" && [clock_port [$item findITerm CLK]] ne $clock} {
        lappend first_stages $inst
        break
      }
    }
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Free the tiles' scan pins and the scan outputs from what synthesis tied them to
proc disconnect_iterm {iterm} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    regexp {\\?\[(\d+)\\?\]} [$inst getName] -> head
    dict set tiles $head $inst
  }
}
set columns [expr {[dict size $tiles] / 2}]
# Visit the columns west to east, turning at each column, so that every hop between
# tiles is across the spine or along one row (the diagonal hops missed 680 ps in the
# functional mode by up to 97 ps)
set spine_order {}
for {set column 0} {$column < $columns} {incr column} {
  set lower [dict get $tiles $column]
  set upper [dict get $tiles [expr {$column + $columns}]]
  if {$column % 2} {
    lappend spine_order $upper $lower
  } else {
    lappend spine_order $lower $upper
  }
}
puts "scan: tile order [lmap inst $spine_order {$inst getName}]"
for {set k 0} {$k < $scan_chains} {incr k} {
  foreach inst $spine_order {
    disconnect_iterm [$inst findITerm "scan_in\[$k\]"]
    disconnect_iterm [$inst findITerm "scan_out\[$k\]"]
  }

  # Give each scan output a net of its own, since synthesis may share one tie net among ports
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {[$out_port getNet] ne "NULL"} {
    $out_port disconnect
  }
  $out_port connect [odb::dbNet_create $block scan_out_net_$k]
}

# Join an output pin to an input pin, making a net where the output has none
proc link {from to name} {
  set net [$from getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $from connect $net
  }
  disconnect_iterm $to
  $to connect $net
}

proc add_lockup {name clock_iterm near} {
  set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::lockup_cell] $name]
  [$latch findITerm CLK] connect [$clock_iterm getNet]
  set box [$near getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $latch
}

# Split the core flops into slabs from west to east, one a chain, with the APB segment in the
# westmost chain beside the APB registers
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set per_chain [expr {int(ceil(double($total) / $scan_chains))}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]]
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set count [expr {$k == 0 ? $per_chain - [llength $apb_flops] : $per_chain}]
  if {$k == $scan_chains - 1} {
    set count [expr {[llength $by_x] - $start}]
  }
  set slab [lmap item [lrange $by_x $start [expr {$start + $count - 1}]] {lindex $item 0}]
  incr start $count

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set pin_box [$scan_in getBBox]
  set order [end_off_sync [order_from [list [$pin_box xMin] [$pin_box yMin]] $slab] $first_stages]

  # Link scan_in, the core flops, then the APB segment between lockup latches
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_net_$k]
    $scan_in connect $previous_net
  }
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    disconnect_iterm $si
    if {$previous eq ""} {
      $si connect $previous_net
    } else {
      link [$previous findITerm QN] $si scan_net_${k}_[$inst getId]
    }
    set previous $inst
  }
  set last_out [$previous findITerm QN]
  if {$k == 0 && [llength $apb_flops] > 0} {
    set entry [add_lockup scan_lockup_${k}_entry [$previous findITerm CLK] $previous]
    link $last_out [$entry findITerm D] scan_net_${k}_entry
    set apb_order [end_off_sync [order_from [centre $previous] $apb_flops] $first_stages]
    set previous_out [$entry findITerm Q]
    foreach inst $apb_order {
      link $previous_out [$inst findITerm SI] scan_net_${k}_[$inst getId]
      set previous_out [$inst findITerm QN]
    }
    set exit [add_lockup scan_lockup_${k}_exit [[lindex $apb_order end] findITerm CLK] [lindex $apb_order end]]
    link $previous_out [$exit findITerm D] scan_net_${k}_exit
    set last_out [$exit findITerm Q]
    puts "scan: chain $k carries the pclk segment of [llength $apb_order] flops between lockup latches"
  }

  # Then chain k of each tile in spine order, and out
  foreach tile $spine_order {
    link $last_out [$tile findITerm "scan_in\[$k\]"] scan_net_${k}_tile_[$tile getId]
    set last_out [$tile findITerm "scan_out\[$k\]"]
  }
  $last_out connect [[$block findBTerm "scan_out\[$k\]"] getNet]
  puts "scan: chain $k, [llength $order] core flops, then [llength $spine_order] tiles"
}

# Drop tie cells and nets left with nothing to drive
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

save_stage 3_1_global

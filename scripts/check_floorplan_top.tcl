# Top floorplan and scan check
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Die
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check aspect [expr {$aspect >= 2.85 && $aspect <= 3.15}] [format "%.3f x %.3f um, %.3f:1 (target 3:1)" $die_width $die_height $aspect]

# Tiles by head, column and row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_tile"} {
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> head]} {
      set head -1
    }
    lappend tiles [list $head [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient] $inst]
  }
}
check tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles (target 8)"
set centre_y [expr {$die_height / 2.0}]
set lower [lsort -real -index 1 [lmap tile $tiles {expr {[lindex $tile 2] < $centre_y ? $tile : [continue]}}]]
set upper [lsort -real -index 1 [lmap tile $tiles {expr {[lindex $tile 2] >= $centre_y ? $tile : [continue]}}]]
set orient_ok [expr {[llength $lower] == 4 && [llength $upper] == 4}]
set order_ok $orient_ok
set orient_text {}
set order_text {}
for {set column 0} {$column < [llength $lower] && $column < [llength $upper]} {incr column} {
  lassign [lindex $lower $column] lower_head lower_x lower_y lower_orient
  lassign [lindex $upper $column] upper_head upper_x upper_y upper_orient
  if {$lower_orient ne "R0" || $upper_orient ne "MX"} {
    set orient_ok 0
  }
  if {$lower_head != $column || $upper_head != $column + 4 || abs($lower_x - $upper_x) > 0.001} {
    set order_ok 0
  }
  lappend orient_text "$lower_orient/$upper_orient"
  lappend order_text "$lower_head/$upper_head"
}
check tile_orientation $orient_ok "lower/upper by column: $orient_text (target R0/MX)"
check tile_order $order_ok "heads lower/upper by column: $order_text (target c/c+4)"

# Channels between columns, spine and interface region
set tile_master [[lindex [lindex $tiles 0] 4] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set channels {}
set channel_ok [expr {[llength $lower] == 4}]
for {set column 1} {$column < [llength $lower]} {incr column} {
  set gap [expr {[lindex [lindex $lower $column] 1] - [lindex [lindex $lower [expr {$column - 1}]] 1] - $tile_width}]
  lappend channels [format %.3f $gap]
  if {$gap < 0 || $gap > 12.0} {
    set channel_ok 0
  }
}
check channels $channel_ok "$channels um (target at most 12)"
set spine_low [expr {[lindex [lindex $lower 0] 2] + $tile_height}]
set spine_high [lindex [lindex $upper 0] 2]
set spine [expr {$spine_high - $spine_low}]
check spine [expr {$spine >= 90 && $spine <= 110}] [format "%.3f um from %.3f to %.3f (target about 100)" $spine $spine_low $spine_high]
set interface [lindex [lindex $lower 0] 1]
check interface_region [expr {$interface >= 70 && $interface <= 100}] [format "%.3f um west of column 0 (target about 80)" $interface]

# Keep-out: placement blockage and routing blockages on M1 to M5 only
set keepout_x [expr {$die_width / 3.0}]
set keepout_y [expr {($spine_low + $spine_high) / 2.0}]
set placement_ok 0
set placement_text "none"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set placement_text [format "%.3f x %.3f um at %.3f %.3f" [um [$box getDX]] [um [$box getDY]] $x $y]
  if {abs([um [$box getDX]] - 70) < 0.5 && abs([um [$box getDY]] - 70) < 0.5 && abs($x - $keepout_x) < 1.0 && abs($y - $keepout_y) < 1.0} {
    set placement_ok 1
    set keepout_box $box
  }
}
check keepout_placement $placement_ok "$placement_text (target 70 x 70 at [format "%.3f %.3f" $keepout_x $keepout_y])"
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {$placement_ok && [$box xMin] == [$keepout_box xMin] && [$box yMin] == [$keepout_box yMin]
      && [$box xMax] == [$keepout_box xMax] && [$box yMax] == [$keepout_box yMax]} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set layers [lsort $layers]
check keepout_routing [expr {$layers eq {M1 M2 M3 M4 M5}}] "blocked on {$layers} (target M1 to M5, M6 and M7 open)"
set inside 0
if {$placement_ok} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout_box xMin] && [$box xMin] < [$keepout_box xMax]
        && [$box yMax] > [$keepout_box yMin] && [$box yMin] < [$keepout_box yMax]} {
      incr inside
    }
  }
}
check keepout_empty [expr {$placement_ok && $inside == 0}] "$inside instances inside the keep-out"

# Pin sides by interface
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set rules {
  axi     {^axi_}                          west  {M4 M6}
  cand    {^cand_}                         west  {M4 M6}
  res     {^res_}                          west  {M4 M6}
  apb     {^(apb_|irq$|pclk$|presetn$)}    south {}
  test    {^(rst_n$|test_mode$|scan_)}     west  {}
  clock   {^clk$}                          south {}
}
# The clock enters below the channel between the two middle columns
set feed_low [expr {[lindex [lindex $lower 1] 1] + $tile_width}]
set feed_high [lindex [lindex $lower 2] 1]
foreach {name pattern side pin_layers} $rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set where [pin_side $bterm]
    set layer [pin_layer $bterm]
    set box [$bterm getBBox]
    if {$where ne $side || ([llength $pin_layers] > 0 && [lsearch -exact $pin_layers $layer] < 0)
        || ($name eq "apb" && [um [$box xMax]] > $interface)
        || ($name eq "clock" && ([um [$box xMin]] < $feed_low || [um [$box xMax]] > $feed_high))} {
      lappend wrong "[$bterm getName]:$where:$layer"
    }
  }
  set target "$side[expr {[llength $pin_layers] ? " on $pin_layers" : ""}]"
  check pins_$name [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off target ($target) [lrange $wrong 0 3]"
}

# Routing layers in the flow settings
set settings [open $::env(SETTINGS)]
set text [read $settings]
close $settings
set min_layer none
set max_layer none
regexp {\nset min_routing_layer (\S+)} $text -> min_layer
regexp {\nset max_routing_layer (\S+)} $text -> max_layer
# Signal wires start at M2 (M1 holds the rails and the cells' pins) or at M1, and end at
# M7 below the SoC's M8 and M9
check routing_layers [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] "$min_layer to $max_layer (target M1 or M2 to M7)"

# Scan chains, traced back from each scan output
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}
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
    set next NULL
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set spine_heads {0 4 5 1 2 6 7 3}
set chained 0
set good_chains 0
set chain_text {}
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} {
    lappend chain_text "$k:no-port"
    continue
  }
  set net [$port getNet]
  set heads {}
  set flops 0
  set clocks {}
  set problem ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      set problem open
      break
    }
    set port_in ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port_in [$bterm getName]
      }
    }
    if {$port_in ne ""} {
      if {$port_in ne "scan_in\[$k\]"} {
        set problem "starts at $port_in"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set problem undriven
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "kva_tile"} {
      regexp {\\?\[(\d+)\\?\]} [$inst getName] -> head
      set heads [linsert $heads 0 $head]
      set net [[$inst findITerm "scan_in\[$k\]"] getNet]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      incr flops
      set clock [clock_port [$inst findITerm CLK]]
      if {[llength $clocks] > 0 && [lindex $clocks 0] ne $clock && [lindex $clocks 0] ne "latch"} {
        set problem "clock change without a lockup latch"
      }
      set clocks [linsert $clocks 0 $clock]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* [$master getName]]} {
      set clocks [linsert $clocks 0 latch]
      set net [[$inst findITerm D] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        set problem "passes [$master getName]"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  if {$problem eq "" && $heads ne $spine_heads} {
    set problem "tiles $heads"
  }
  if {$problem eq ""} {
    incr good_chains
    incr chained $flops
  }
  lappend chain_text "$k:$flops[expr {$problem eq "" ? "" : "($problem)"}]"
}
check scan_chains [expr {$good_chains == 16}] "$good_chains of 16 chains from scan_in to scan_out through tiles $spine_heads"
check scan_flops [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on chains, per chain [lrange $chain_text 0 15]"

if {$failures > 0} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
puts "check_floorplan_top: all checks passed"
exit 0

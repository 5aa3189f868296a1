# Global placement and scan stitch

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

open_stage $::env(TILE_BUILD)/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place by wire length to find where the flops go
global_placement -density $place_density -skip_io

# Order instances along a serpentine of horizontal bands
set core [$block getCoreArea]
set band_height [expr {round(5.4 * $dbu)}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$::core yMin]) / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_flops [serpentine $scan_flops]
set flop_count [llength $scan_flops]
puts "Scan flops to stitch: $flop_count in $scan_chains chains"

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Cut the serpentine into equal chains; SDFHx1 has only QN, so each chain inverts at every stage
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set members [lrange $scan_flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # Keep a synchronizer's first stage off the chain end
  if {[string match $scan_no_end_pattern [[lindex $members end] getName]] && $length > 1} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "Chain $chain: $length flops"
}

# Build the scan_en buffer tree by location, leaves first
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set tree_nets {}
set tree_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
  set by_inst {}
  foreach iterm $loads {
    dict set by_inst [$iterm getInst] $iterm
  }
  set next_loads {}
  set index 0
  set ordered [serpentine [dict keys $by_inst]]
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      set iterm [dict get $by_inst $inst]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next_loads [$buffer findITerm A]
    lappend tree_nets $name
    lappend tree_buffers $name
    incr index
  }
  puts "scan_en tree level $level: $index buffers"
  set loads $next_loads
  incr level
}
global_connect
set_dont_touch [get_cells $tree_buffers]
set_dont_touch [get_nets $tree_nets]

# Place again for timing, from the stitched placement
global_placement -timing_driven -incremental -density $place_density

save_stage 3_1_global_place

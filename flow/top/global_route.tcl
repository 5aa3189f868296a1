# Top global route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage_corners 4_3_shift_hold
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each scan enable load that has moved away from its leaf buffer on the nearest
# leaf. The tree was cut by location at placement, and the clock tree's repair moves
# clock gates: one gate stood 430 um from its leaf, with 557 ps of slew at its enable
# pin once routed (run R38).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_0_* [$inst getName]]} {
    lappend leaves $inst [centre $inst]
  }
}
set reach [expr {round(2 * $scan_enable_span * $dbu)}]
set rehung 0
foreach {leaf leaf_centre} $leaves {
  lassign $leaf_centre leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
      continue
    }
    set nearest $leaf
    set nearest_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    foreach {other other_centre} $leaves {
      lassign $other_centre other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest ne $leaf} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      set from_net [[$leaf findITerm Y] getNet]
      set to_net [[$nearest findITerm Y] getNet]
      $load setDoNotTouch 0
      $from_net setDoNotTouch 0
      $to_net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $to_net
      $load setDoNotTouch $held
      $from_net setDoNotTouch 1
      $to_net setDoNotTouch 1
      incr rehung
    }
  }
}
puts "global route: $rehung scan enable loads hung on a nearer leaf"

# Clear a ring round the keep-out of cells. The gcells on its edge are part blocked, and
# with the spine registers up against it they overflowed at its corners.
set keepout [[lindex [$block getObstructions] 0] getBBox]
set ring [expr {round($keepout_ring * $dbu)}]
set x1 [expr {[$keepout xMin] - $ring}]
set y1 [expr {[$keepout yMin] - $ring}]
set x2 [expr {[$keepout xMax] + $ring}]
set y2 [expr {[$keepout yMax] + $ring}]
set step [expr {round(0.5 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
    continue
  }
  lassign [$inst getLocation] x y
  set west [expr {[$box xMax] - $x1}]
  set east [expr {$x2 - [$box xMin]}]
  set south [expr {[$box yMax] - $y1}]
  set north [expr {$y2 - [$box yMin]}]
  set least [expr {min($west, $east, $south, $north)}]
  if {$least == $west} {
    set x [expr {$x - $west - $step}]
  } elseif {$least == $east} {
    set x [expr {$x + $east + $step}]
  } elseif {$least == $south} {
    set y [expr {$y - $south - $step}]
  } else {
    set y [expr {$y + $north + $step}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "global route: $moved cells moved out of the ring round the keep-out"
detailed_placement
check_placement -verbose
global_connect

# Route on M1 to M7; the keep-out's obstructions close M1 to M5 over the monitor
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $results/reports
set congestion_report $results/reports/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# Stop on any overflow, which the router leaves as markers in the report
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "global route: $markers gcell edges overflow, see $congestion_report"
  }
}
puts "global route: no overflow"

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 30
report_stage_figures 5_1_global_route
report_clock_figures 5_1_global_route

save_stage 5_1_global_route

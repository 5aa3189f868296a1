# Scan chain order by clock leaf, once the clock tree is built
#
# The scan stitch after global placement orders each chain's core flops by location, before
# any clock tree exists, so consecutive flops often hang on different leaves of the tree,
# and each such link's hold in shift depends on the skew between two leaves: in run R150,
# about 8,300 of the top's 16,885 hold cells stood on scan links. This step keeps every chain's flops, its ends and its lockup latches, and only
# changes the order inside each run of core flops: the flops of one clock leaf net
# follow each other, nearest first, and a chain moves on to another leaf only when the
# current one is used up. Links inside a leaf have the skew of one leaf net.
#
# A segment is a run of consecutive scan flops on the same clock port whose links are
# wires or non-inverting buffers only (BUF*, HB*); its first and last flops keep their
# places, so the chain's entry, exit, lockup latches and synchronizer rules stay as
# stitched.

namespace eval scan_order {
  variable block
  variable dbu

  proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL" && ![$master isBlock]}
  }

  proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
  }

  # The scan flop whose SI the net reaches, directly or through non-inverting buffers,
  # with the buffers passed: {flop buffers}, or {} where the net reaches anything else
  proc next_flop {net} {
    set buffers {}
    set front [list $net]
    set found {}
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend buffers $inst
            lappend front [$out getNet]
          }
        }
      }
    }
    if {[llength $found] != 1} {
      return {}
    }
    return [list [lindex $found 0] $buffers]
  }

  proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # The clock port behind a flop's clock pin, through buffers, inverters and clock gates
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set cell [$driver getInst]
      set next "NULL"
      foreach pin {A CLK} {
        set iterm [$cell findITerm $pin]
        if {$iterm ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      set net $next
    }
    return ""
  }

  # The chains from the scan inputs: a list of segments, each a list of flops
  proc segments {chains} {
    variable block
    set result {}
    for {set k 0} {$k < $chains} {incr k} {
      set port [$block findBTerm "scan_in\[$k\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_order: scan_in\[$k\] has no net"
      }
      set step [next_flop [$port getNet]]
      set segment {}
      set seen 0
      while {[llength $step] > 0} {
        set flop [lindex $step 0]
        if {[llength $segment] > 0} {
          set previous [lindex $segment end]
          if {[clock_root $previous] ne [clock_root $flop]} {
            lappend result $segment
            set segment {}
          }
        }
        lappend segment $flop
        incr seen
        set step [next_flop [[$flop findITerm QN] getNet]]
      }
      lappend result $segment
      puts "scan_order: chain $k has $seen top flops before its first lockup latch or tile"
    }
    return $result
  }

  # Order a segment's flops: first and last fixed; by clock leaf net, nearest first
  proc order {segment} {
    set first [lindex $segment 0]
    set last [lindex $segment end]
    set pool {}
    foreach inst [lrange $segment 1 end-1] {
      dict lappend pool [clock_net $inst] $inst
    }
    set order [list $first]
    set here [centre $first]
    set leaf ""
    while {[dict size $pool] > 0} {
      if {$leaf eq "" || ![dict exists $pool $leaf]} {
        set candidates [concat {*}[dict values $pool]]
      } else {
        set candidates [dict get $pool $leaf]
      }
      set best ""
      set best_distance 0
      foreach inst $candidates {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set leaf [clock_net $best]
      set rest [lsearch -all -inline -not -exact [dict get $pool $leaf] $best]
      if {[llength $rest] > 0} {
        dict set pool $leaf $rest
      } else {
        dict unset pool $leaf
      }
      lappend order $best
      set here [centre $best]
    }
    if {$last ne $first} {
      lappend order $last
    }
    return $order
  }

  # Links between consecutive flops that cross clock leaf nets, and their length in um
  proc measure {segment} {
    variable dbu
    set crossings 0
    set length 0.0
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      if {[clock_net $a] ne [clock_net $b]} {
        incr crossings
      }
      lassign [centre $a] ax ay
      lassign [centre $b] bx by
      set length [expr {$length + double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
    }
    list $crossings $length
  }

  # Relink a segment in the new order: each flop's SI moves to its new predecessor's QN
  # net. Buffers left driving nothing are removed.
  proc relink {old new} {
    variable block
    set emptied {}
    foreach inst [lrange $old 1 end] {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net ne "NULL"} {
        lappend emptied $net
      }
    }
    foreach previous [lrange $new 0 end-1] inst [lrange $new 1 end] {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_order: [$previous getName] has no QN net"
      }
      [$inst findITerm SI] connect $net
    }
    set removed 0
    while {[llength $emptied] > 0} {
      set net [lindex $emptied 0]
      set emptied [lrange $emptied 1 end]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [$net getBTermCount] > 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} continue
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$upstream ne "NULL"} {
        lappend emptied $upstream
      }
    }
    return $removed
  }

  proc run {chains} {
    variable block
    variable dbu
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before {0 0.0}
    set after {0 0.0}
    set flops 0
    set removed 0
    set segments [segments $chains]
    foreach segment $segments {
      incr flops [llength $segment]
      if {[llength $segment] < 4} {
        continue
      }
      set new [order $segment]
      if {[lsort $new] ne [lsort $segment] || [lindex $new 0] ne [lindex $segment 0]
          || [lindex $new end] ne [lindex $segment end]} {
        error "scan_order: the new order of a segment lost or moved its flops"
      }
      lassign [measure $segment] c0 l0
      lassign [measure $new] c1 l1
      set before [list [expr {[lindex $before 0] + $c0}] [expr {[lindex $before 1] + $l0}]]
      set after [list [expr {[lindex $after 0] + $c1}] [expr {[lindex $after 1] + $l1}]]
      incr removed [relink $segment $new]
    }
    puts [format "scan_order: %d flops in %d segments; links across clock leaves %d -> %d; link length %.0f -> %.0f um; %d buffers removed" \
      $flops [llength $segments] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] $removed]
    # The chains must come out as long as they went in
    set check [segments $chains]
    set count 0
    foreach segment $check {
      incr count [llength $segment]
    }
    if {$count != $flops} {
      error "scan_order: $count flops traced after the new order, $flops before"
    }
  }
}

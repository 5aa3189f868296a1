# B0 exposure of a routed level

# Read a setting from the environment, or take its default
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 0} {
    error "b0_exposure: $name is not set"
  }
  return [lindex $args 0]
}

# List the leaf and port pins on a net
proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Count the standard cells and macros of a DEF, leaving out fill, decap and tap cells
proc count_instances {def} {
  set db [ord::get_db]
  set handle [open $def]
  set declared ""
  set listed 0
  set counted 0
  while {[gets $handle line] >= 0} {
    if {$declared eq ""} {
      regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
      continue
    }
    if {[string trim $line] eq "END COMPONENTS"} {
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      continue
    }
    incr listed
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $handle
      error "b0_exposure: $name in $def has master $master_name, which no LEF holds"
    }
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr counted
    }
  }
  close $handle
  if {$declared eq "" || $listed != $declared} {
    error "b0_exposure: $def declares '$declared' components and lists $listed"
  }
  return $counted
}

# Read the kit at both corners and the level's own views
source [setting FLOW_DIR]/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [setting B0_LEFS {}]] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs $corner] [setting B0_[string toupper $corner]_LIBS {}]] {
    read_liberty -corner $corner $lib
  }
}

# Read the routed layout and its extracted parasitics
read_def [setting B0_DEF]
read_spef [setting B0_SPEF]
set block [ord::get_db_block]
set design [$block getName]
puts "b0_exposure: read $design from [setting B0_DEF]"

# Time with the tree built, so the port budgets follow the clock arrival
set ::clock_tree_built 1
read_sdc [setting B0_SDC]
set_propagated_clock [all_clocks]

# Check that every logic master has a timing view
set masters {}
set own_instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr own_instances
  dict set masters [$master getName] 1
}
foreach name [dict keys $masters] {
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    error "b0_exposure: master $name has no Liberty view"
  }
}
puts "b0_exposure: $own_instances instances of [dict size $masters] masters, all with Liberty views"

# Allow a driver without parasitics only on a net with no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set floating 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "missing" : "partial"}]
    if {$section eq "partial" && $count > 0} {
      error "b0_exposure: $count drivers have partial parasitics"
    }
    continue
  }
  set name [string trim $line]
  if {$section ne "missing" || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "b0_exposure: unannotated driver '$name' is not a pin of $design"
  }
  set net [$pin net]
  if {$net ne "NULL" && [lsearch -exact [lmap load [net_pins $net] {$load is_load}] 1] >= 0} {
    error "b0_exposure: net of $name has loads but no parasitics"
  }
  incr floating
}
if {$section eq ""} {
  error "b0_exposure: unreadable parasitic annotation report"
}
puts "b0_exposure: parasitics on every loaded net, $floating drivers without loads left out"

# Count data nets over the limit at the slow corner, leaving out clock nets
set slew_limit [setting B0_SLEW_LIMIT 80]
set slow_scene [sta::find_scenes slow]
set nets [get_nets *]
puts "b0_exposure: reading slews on [llength $nets] nets"
set slow_nets 0
set constant_nets 0
set clock_nets 0
set worst_slew 0.0
set worst_net ""
foreach net $nets {
  set slew 0.0
  set clock 0
  set constant 0
  foreach pin [net_pins $net] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    if {[$pin is_driver] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      set constant 1
    }
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} {
        continue
      }
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $slow_scene max 0 3]
        if {![string is double -strict $value]} {
          error "b0_exposure: unreadable slew '$value' at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
  }
  if {$clock} {
    incr clock_nets
    continue
  }
  if {$slew > $slew_limit} {
    incr slow_nets
    incr constant_nets $constant
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [get_full_name $net]
  }
}
puts "b0_exposure: $slow_nets data nets over $slew_limit ps at slow ($constant_nets held constant in this mode),\
  worst [format %.1f $worst_slew] ps on $worst_net; $clock_nets clock nets left out"

# Count hold endpoints under the margin at the fast corner
set hold_slack [setting B0_HOLD_SLACK 10]
set narrow {}
set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_slack \
  -group_path_count $sta::group_path_count_max -endpoint_path_count 1]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack < $hold_slack} {
    dict set narrow [get_full_name [get_property $path_end endpoint]] $slack
  }
}
set hold_endpoints [dict size $narrow]
set worst_hold [expr {$hold_endpoints ? [format "%.1f ps" [tcl::mathfunc::min {*}[dict values $narrow]]] : "none"}]
puts "b0_exposure: $hold_endpoints hold endpoints under $hold_slack ps at fast, worst slack $worst_hold"

# Judge against the share of a tile's instances
set budget_def [setting B0_BUDGET_DEF [setting B0_DEF]]
set budget_instances [count_instances $budget_def]
set share [setting B0_BUDGET_SHARE 4]
set budget [expr {int(floor($share / 100.0 * $budget_instances))}]
set exposure [expr {$slow_nets + $hold_endpoints}]
set verdict [expr {$exposure <= $budget ? "PASS" : "FAIL"}]
puts "b0_exposure $design: $slow_nets nets over $slew_limit ps + $hold_endpoints hold endpoints under\
  $hold_slack ps = $exposure, limit at most $budget ($share % of $budget_instances instances in\
  [file tail [file dirname $budget_def]]/[file tail $budget_def]): $verdict"
if {$verdict ne "PASS"} {
  exit 1
}

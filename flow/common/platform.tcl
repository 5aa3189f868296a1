# ASAP7 platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# Slow corner (SS, 0.63 V, 100 C), all three Vt flavours
set slow_libs {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib

# Libraries of one corner, for timing views written one corner a session
proc corner_libs {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt $::vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  lappend libs $::lib_dir/fakeram_256x128.lib
  return $libs
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Open the previous stage with timing views and constraints
proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(TILE_SDC)
  source $::platform_dir/setRC.tcl
}

proc save_stage {name {with_def 0}} {
  write_db $::env(TILE_BUILD)/$name.odb
  if {$with_def} {
    write_def $::env(TILE_BUILD)/$name.def
  }
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Slow and fast corners in one session, for repair behind the clock tree
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage_corners {odb} {
  read_corner_libraries
  read_db $odb
  source $::platform_dir/setRC.tcl
  # Price clock wires on M5, where the tree runs, not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
  read_sdc $::env(TILE_SDC)
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Stage figures: slack per corner, clock, area, Vt mix and the B0 exposure
proc report_stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "figures $stage $corner: setup WNS [ps [sta::worst_slack_scene $scene max]] ps,\
      TNS [ps [sta::total_negative_slack_scene_cmd $scene max]] ps,\
      hold worst [ps [sta::worst_slack_scene $scene min]] ps,\
      hold TNS [ps [sta::total_negative_slack_scene_cmd $scene min]] ps"
  }

  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts [format "figures %s: cells %d, cell area %.1f um2, utilization %.1f %% (with macros %.1f %%)" \
    $stage $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "figures %s: hold cells %.1f %% of cell area, SLVT %.1f %% of cells" \
    $stage [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]

  # Count what a B0 limit of 80 ps and a hold margin of 10 ps would catch
  set_max_transition 80 [current_design]
  set slow_nets [sta::max_slew_violation_count]
  set_max_transition 120 [current_design]
  set narrow_hold 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 10} {
      incr narrow_hold
    }
  }
  set instances 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr instances
    }
  }
  set budget [expr {int(0.04 * $instances)}]
  puts "figures $stage: B0 exposure $slow_nets pins over 80 ps, $narrow_hold hold endpoints under 10 ps,\
    [expr {$slow_nets + $narrow_hold}] of a budget of $budget (4 % of $instances instances)"
}

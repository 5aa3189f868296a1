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

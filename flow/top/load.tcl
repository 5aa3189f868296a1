# Load a saved top stage
proc load_stage {stage} {
  foreach lib [concat $::slow_libs [list $::tile_lib]] {
    read_liberty $lib
  }
  read_db $::results/$stage.odb
  read_sdc $::top_sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

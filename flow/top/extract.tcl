# Top parasitic extraction
source [file join [file dirname [info script]] settings.tcl]

# Read the routed DEF over the kit's and the tile's abstracts
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances, as sign-off does. The router's own
# extraction lays a wire's capacitance evenly along it, and its clock wires came out up
# to 10% faster at the fast corner than sign-off's, which left 423 input ends 7 ps
# short of hold there while the flow read them 11 ps clear (run R34).
read_liberty [lindex $slow_libs 0]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

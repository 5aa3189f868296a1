# Parasitic extraction of a routed DEF

source $::env(FLOW_DIR)/common/platform.tcl

# Read the DEF over the kit's abstracts and the level's own
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances, as sign-off does
read_liberty [lindex $slow_libs 0]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

# Synthesis of one level

# Take the level, its sources, constraints and black boxes from the command line
lassign $argv top file_list sdc out_dir black_boxes
file mkdir $out_dir
puts "synthesis: $top from $file_list into $out_dir"

# Share the machine
set_thread_count 4

# Read the slow corner, LVT first, SRAM last since the first library sets the units
foreach library $env(SYN_LIBS) {
  read_liberty $library
}

# Bar cells without a scan twin and the platform's weak and fractional sizes
# DFFHQx4 has no scan twin, and the scan step swaps only DFFHQN for SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQN* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $sources
link_design $top

# Keep the instantiated clock gates, also those held open
set_dont_touch [get_cells -hierarchical {*u_icg *u_bypass}]

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Report and write
report_results
report_cell_usage -flat
write_netlist $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"

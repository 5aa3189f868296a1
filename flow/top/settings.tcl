# Top layout settings

# Inputs
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs [lmap vt $vt_flavors {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt $vt_flavors {
  set vt_name [string map {SL SLVT L LVT R RVT} $vt]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt_name]
  }
}
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)
set top_netlist $::env(TOP_NETLIST)
set top_sdc $::env(TOP_SDC)
set results $::env(RESULTS_DIR)
set design kva_engine
set tile_cell kva_tile

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set placement_grid 0.432
set edge_margin 5.0
set core_margin 1.080
set spine_height 100.0
set channel_width 10.0
set columns 4
set aspect_ratio 3.0
set keepout_size 70.0
set keepout_layers {M1 M2 M3 M4 M5}
set tile_halo 1.080
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set min_routing_layer M1
set max_routing_layer M7

# Power grid
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m6_m7_cut_pitch 0.078

# Scan
set scan_chains 16
set async_ports {rst_n presetn}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_swap_from {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_swap_to {SDFHx\1_ASAP7_75t_\2}

# Placement
set place_density 0.45

set_thread_count 4

# Placement guidance of the interface: port registers held at their pins, and each
# interface's logic fenced beside its pins. Both are off: with them on, the fenced
# regions overfilled once timing-driven placement inflated the cells by 69%, and
# legalization moved cells up to 196 um (runs R08 to R12).
set hold_port_registers 1
set fence_interfaces 0

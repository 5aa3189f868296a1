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
set fast_libs [lmap lib $slow_libs {regsub {_SS_nldm_\d+} $lib {_FF_nldm_*}}]
set fast_libs [lmap lib $fast_libs {lindex [lsort [glob $lib]] 0}]
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)
set tile_fast_lib [expr {[info exists ::env(TILE_FAST_LIB)] ? $::env(TILE_FAST_LIB) : ""}]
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
# A little over 3:1 keeps the interface region about 80 um wide beside the wider tile
set aspect_ratio 3.02
set keepout_size 70.0
set keepout_layers {M1 M2 M3 M4 M5}
set tile_halo 1.080
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing: signal wires from M2 up, as in the tile, so the router leaves no patches of
# its own on M1, where the deck wants each V0 as wide as its M1 (V0.M1.AUX.3: one marker
# on run R74, sign-off run R77). With the same clock tree, M2 up also left no slew miss
# where routing from M1 left 25 (runs R79, R80).
set min_routing_layer M2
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
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_root_cell BUFx12f_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
# Leaf groups span at most this far, and each level up three times as far
set scan_enable_span 30.0
set scan_enable_band 10.8

# Clock tree
# Price the tree's wires on M4 and M5, where it runs, not at the platform's 51 ohm/um
set clock_wire_layers {M4 M5}
set clock_sink_slew 50
set clock_skew_limit 25
set trunk_cell BUFx12f_ASAP7_75t_R
# Trunk hops of 100 um. At 150 um the routed hops reached their buffers at up to 87 ps
# of slew at SS against the clock nets' 60 ps, and their wires made the interface
# branch, two hops beyond column 0, slow at FF against the cells that pad the other
# taps: the AXI input registers clocked 23 ps after the registers' mean at FF and at it
# at SS, so hold cells for FF took their setup at SS (run R74: -34.1 ps, TNS -8.1 ns).
# At 100 um the routed top met the clock slew limit, the AXI registers came within 11 ps
# of the mean at both corners, and setup before recovery went from -166.7 to -122.8 ps,
# TNS from -127.8 to -60.5 ns (run R80).
set trunk_spacing 100.0
set trunk_layers M6-M7
set clock_pad_cell BUFx2_ASAP7_75t_R
set clock_tap_window 10
set clock_repeat_slew 55
# The east through-bus stage clocks this much after the west stage at the slow corner,
# by levels of this buffer in front of its clock pins. BUFx4f, too weak for a leaf's
# registers, left its clock wires slow, and the slew repair behind it then hung 521
# repeaters on them, up to 280 ps at their inputs (run R66).
set spine_east_lag 110
set spine_lag_cell BUFx12f_ASAP7_75t_R
# The candidate stream's output registers clock this much later again at the slow corner.
# They capture from the slot select's muxes beside the two-slot buffer in the west, on a
# wire of about 370 um to the east fence, and missed setup by up to 30.0 ps, while their
# own outputs reached the spine's candidate west register with 242 ps to spare and their
# inputs met hold at FF with 92 ps (run R91).
set cand_output_lag 40
set cand_output_registers {u_cand_in.bus_*}
# Columns whose control and candidate tap hangs on the column's own clock tap wherever
# the placement put it. Column 3's tap stands a column west of its tiles and met setup
# into them by 40 ps on column 2's clock; on its own clock, the hold cells at its inputs
# went from 63 to 439, and with column 0's the top's hold-cell share rose from 6.4% to
# 7.4% (run R111).
set columns_by_service {0}
# Taps that share the interface region's height, and their repeaters' spacing. Five
# taps, each padded to the latest, brought the AXI input registers 3.5 ps before the
# registers' mean at FF after the tree (one tap: 6.0 ps after it), yet once routed the
# AXI inputs missed setup by 35.8 ps at 126 ends, against 5.4 ps at 20 ends with one
# tap, since the padding raised the whole tree's insertion by 30 ps (runs R64, R64a)
set interface_taps 1
set interface_spacing 60.0

# Static test ports along the spine
set static_cell BUFx6f_ASAP7_75t_R
set static_spacing 150.0

# Repair behind the tree
set data_slew_margin 30
set setup_margin 5
set hold_margin 8
# Setup margin of the repair on extracted routes. The repair times the nets that it
# touches on estimates, and their new routes came out slower: the worst end read -0.1 ps
# after the first round's repair and -36.1 ps routed, and 0.3 and -24.4 ps in the second
# round (run R80), so the repair leaves this much in hand.
set eco_setup_margin 25

# Global route
# Cells are kept this far from the keep-out
set keepout_ring 4.0

# Detailed route
# Further calls of the router where mending leaves violations
set route_rounds 1
# Calls of the router on the recovered top, in the finishing stage
set finish_rounds 4
# Rounds and router time for the hold repair on extracted routes
set route_repair_rounds 2
set route_repair_seconds 420

# Fill
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# Placement guidance of the interface: port registers held at their pins, and each
# interface's logic fenced beside its pins. Both are off: with them on, the fenced
# regions overfilled once timing-driven placement inflated the cells by 69%, and
# legalization moved cells up to 196 um (runs R08 to R12).
set hold_port_registers 1
set fence_interfaces 0

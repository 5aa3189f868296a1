# Tile layout settings

# Floorplan
set target_utilization 0.63
# Tree, hold, scan-enable and repair cells added after synthesis, as a share of the
# synthesized cell area with scan twins, taps apart (18% to 20% on the routed tiles of run R49)
set growth_allowance 0.18
set aspect_ratio 2.0
set die_grid 2.16
set core_margin_side 0.864
set core_margin_south 2.16
set core_margin_north 2.16

# Macros
set sram_master fakeram_256x128
# Instance names: kind 0 holds keys, kind 1 values; macro index is {bank, parity}
set key_pattern {kv_store.*g_kind\\?\[0\\?\]}
set value_pattern {kv_store.*g_kind\\?\[1\\?\]}
set pin_channel 12.96
set macro_halo 1.08
# Back-to-back macros stand apart by M4's end-of-line spacing, because their
# obstructions fill the whole outline on M1 to M4
set macro_pair_gap 0.04
set hold_band 1.08
set port_strip_depth 6.48

# Taps
set tap_distance 25

# Pins
set pin_layer M5
set lane_pin_pitch 0.144

# Routing: signal wires from M2 up, so the router leaves no patches of its own on M1,
# where the deck wants each V0 as wide as its M1 (V0.M1.AUX.3). M1 keeps the rails and
# the cells' pins.
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_offset 0.513

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_no_end_pattern {*sync*stage1*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_R

# Placement
set place_density 0.62

# Clock tree
set clock_sink_slew 50
set clock_skew_limit 25
# SRAM clocks lead the mean register clock by this much
set sram_clock_lead 100
set sram_clock_window 15
set sram_clock_delay_cell BUFx2_ASAP7_75t_R
# The SRAM branch runs in SLVT, so it still leads the faster register tree
set sram_clock_gate_cell ICGx2_ASAP7_75t_SL
set sram_clock_driver_cell BUFx12f_ASAP7_75t_SL
set sram_branch_cell BUFx12f_ASAP7_75t_SL
# Build the register tree from strong LVT buffers. The tree builder's own choice put
# registers at 343 ps at SS, and the top balances its registers to that. With BUFx24
# as well they came at 220 ps, but two of them side by side in a macro channel took
# the static drop to 1.05% (runs R46 to R48).
set clock_tree_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_buffer_cell BUFx2_ASAP7_75t_R

# Repair behind the tree
set data_slew_margin 30
set scan_enable_root_cell BUFx12f_ASAP7_75t_R
set setup_margin 10
# Sign-off's extraction reads about 4 ps slower than the router's
set routed_setup_margin 5
set hold_margin 8

# Fill
# Each threshold flavour needs fillers of its own
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

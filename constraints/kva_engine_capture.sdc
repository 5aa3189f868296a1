# Engine constraints, scan capture mode

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Capture: reset bypass on, scan shift off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Electrical limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# AXI4 read manager
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_side -max 340 $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max 340 $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs

# Candidate and result streams
set stream_inputs [get_ports -filter "direction == input" {cand_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {cand_* res_*}]
set_input_delay {*}$core_side -max 270 $stream_inputs
set_input_delay {*}$core_side -min 0 $stream_inputs
set_output_delay {*}$core_side -max 270 $stream_outputs
set_output_delay {*}$core_side -min 0 $stream_outputs

# APB and interrupt
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Resets
# The tester holds both resets inactive while it shifts and captures. The
# synchronizers are bypassed in test mode, so the ports would otherwise reach every
# flop combinationally within one test clock.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Core and APB crossings
# Bound every path between clk and pclk to one core period instead of declaring the
# clocks asynchronous. The request and acknowledge pass two-flop synchronizers, and the
# bound keeps the address, data and read data that they qualify within one core cycle
# of their request.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports outside shift
# The scan inputs reach only the flops' scan inputs, which scan_en = 0 deselects here,
# so they are not timed in this mode.
set_input_delay {*}$core_side -max 100 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_false_path -from [get_ports scan_in*]
# The scan outputs carry only shifted data, which the tester samples in shift at 10 ns.
# In this mode they are not observed, and chain k ends in the easternmost tile,
# 900 um from its pin, so the path to the pin is not timed here.
set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# Scan hops into the tiles
# A tile's scan inputs, like the engine's, reach only its flops' scan inputs, which
# scan_en = 0 deselects here, so the hops into the tiles' chains are not timed in this
# mode. Shift times them at the tester's 10 ns. The first tile's scan_in[0] is left
# out: chain 0 reaches it from the pclk segment's exit latch, and the crossing bound
# above covers that hop.
set tile_scan_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == kva_tile" *]] {
  set name [get_full_name $pin]
  if {[string match {*/scan_in*} $name] && ![string match {gen_tile?0?.u_tile/scan_in?0?} $name]} {
    lappend tile_scan_inputs $pin
  }
}
set_false_path -through $tile_scan_inputs

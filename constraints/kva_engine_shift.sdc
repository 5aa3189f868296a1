# Engine constraints, scan shift mode

# Clocks
# The tester drives both clocks at 10 ns with the same edges, so the clocks are timed as
# related and the hop from the pclk segment into the core chains is checked for hold.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Shift: reset bypass on, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set_input_delay {*}$core_side -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Data pins across the two clocks
# scan_en holds every flop on its scan input in this mode, so a data pin that one
# clock's flop drives into a flop of the other clock is never sampled, and its hold
# check is removed. The scan hops between the pclk segment and the core chains run
# through lockup latches and scan inputs, and stay timed.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set apb_data_pins [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks pclk] -to $core_data_pins
set_false_path -hold -from [get_clocks clk] -to $apb_data_pins

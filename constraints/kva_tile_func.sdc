# Tile constraints, functional mode

# Clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Mission mode: scan off
set_case_analysis 0 [get_ports test_mode]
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

# Derate the SRAM by 10% both ways, because the kit gives it a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# Spine side of the tile
# Each input comes from a register at the column tap and each output goes to one, so
# the top keeps 400 ps (clock to output and the tap wire) and the tile keeps 260 ps
# from pin to register after 20 ps of uncertainty.
set spine_inputs [get_ports -filter "direction == input" {fetch_* cand_* mb_* cfg_*}]
set spine_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_side -max 400 $spine_inputs
set_input_delay {*}$core_side -min 0 $spine_inputs
set_output_delay {*}$core_side -max 400 $spine_outputs
set_output_delay {*}$core_side -min 0 $spine_outputs

# Reset from the top's pipeline
# The last stage of the top's reset pipeline stands at the tile's pin, so the top keeps
# 200 ps and the tile's reset tree gets the rest of the cycle.
set_input_delay {*}$core_side -max 200 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# Scan ports outside shift
# The chains still connect scan_in and scan_out to flops here, so they are timed
# against clk with a nominal 100 ps outside rather than left unconstrained.
set_input_delay {*}$core_side -max 100 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Engine top level: targets of the Falconet-KVA specification (A0)
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.120
max_delay_ns = 0.680

# Clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.680
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

# Port budgets by interface
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cand_*", "res_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput at one lane: one candidate per n + 1 = 513 cycles
[[goal]]
figure = "bench_candidates_per_kcycle"
min = 1.90

# Outline: two rows of 63% tiles around a 100 um spine at 3:1, with room for
# a wider spine at the keep-out
[[goal]]
figure = "die_area_um2"
max = 338000

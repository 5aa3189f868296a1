# Head tile partition: targets of the Falconet-KVA specification (A0)
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[timing]
max_slew_ns = 0.120
max_delay_ns = 0.680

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

# Outline: 63% utilization (standard cells over core less macros) at the routed
# cell area of the frozen RTL, rounded up to the next 2:1 step of the die grid
[[goal]]
figure = "die_area_um2"
max = 24300

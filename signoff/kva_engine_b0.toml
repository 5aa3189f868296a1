# Engine top level, B0 stepping
include = "signoff/kva_engine.limits.toml"
name = "kva_engine_b0"
design = "designs/kva_engine.json"
# The top holds about 104,000 cells and eight hardened tiles
patience = 2

# Build folders of synthesis, the frozen A0 top and the B0 ECO, and the B0 tile's
# sign-off run
[vars]
syn = "build/syn"
a0 = "build/kva_engine"
b0 = "build/b0"
tile_signoff = "build/signoff/kva_tile_b0"

[files]
synth = "$syn/kva_engine/synth.v"
def = "$b0/kva_engine/final.def"
gds = "$b0/kva_engine/final.gds"

# Frozen A0 layout
# Cells may be added, resized or moved by up to 5 um, and the power grid and the tiles'
# places must not change, which no key here expresses. scripts/check_b0_changes.py
# checks them on the two DEFs. The data-net limit of 80 ps is set in the B0
# constraints, which the electrical check reads, because the locked limits hold 120 ps.
[frozen]
start = "$a0/final.def"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B0 ECO changes timing alone, on the routed A0 top"

# Power from the workload run with pclk at its functional 10 ns. The bench runs APB at
# 2.5 ns by default to shorten the bias table writes.
[power]
workload = "test=workload +pclk_ns=10"
# Each tile draws the A0 tile's signed-off power, SRAMs included (run R65), since its
# timing view carries no power (SR-6). The B0 tile adds under 1% of cells to it.
macro_mw.kva_tile = 49.42

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kva_engine_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_engine_b0_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kva_engine_b0_capture.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.680
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Functional ports in shift keep their budgets against the tester's clocks
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cand_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports outside shift, timed with a nominal outside budget
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories, inside every tile
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

# Hardened B0 head tile, placed eight times
[[macro]]
name = "kva_tile"
lef = "$b0/kva_tile/kva_tile.lef"
gds = "$b0/kva_tile/final.gds"
lib = { slow = "$b0/kva_tile/kva_tile_slow.lib", typical = "$b0/kva_tile/kva_tile_typical.lib", fast = "$b0/kva_tile/kva_tile_fast.lib" }
report = "$tile_signoff/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, "kva_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, through the top's flops and then the tiles in spine order, so each tile's scan inputs are rewired; a tile reads them only while scan_en is 1"

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.reset_ack"]
reason = "request and reset acknowledge of the APB handshake, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.reset_flag", "u_apb_regs.core_down"]
reason = "acknowledge, core reset indication and core-in-reset level of the handshake, into the APB side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.done", "u_apb_regs.err"]
reason = "each ERR and DONE bit is synchronized into the pclk domain on its own and drives irq there"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "access fields are held from the request until the acknowledge, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_read_data.q", "u_apb_regs.core_error"]
reason = "read data and its error flag are held from the acknowledge until the request is withdrawn, and the APB side reads them only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted at once and released through their own reset synchronizers"

# Fixed AXI4 fields and the scan segment of the APB domain
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arid"]
reason = "every read is a 64-byte INCR burst (arsize 6, arburst 01) under the one ID 0, as the interface specification fixes"

[[allow]]
what = "unread_input"
names = ["axi_rid"]
reason = "the reader issues every read with ID 0 and the interconnect returns them in order, so the read ID carries nothing to check"

[[allow]]
what = "latch"
names = ["scan_lockup_0_entry", "scan_lockup_0_exit"]
reason = "lockup latches at both ends of the pclk scan segment, inserted with the scan chains (DR-9)"

# Scan hop out of the pclk segment
[[crossing]]
scheme = "other"
from = ["scan_lockup_0_exit"]
reason = "the exit lockup latch of the pclk scan segment feeds the first tile's chain; scan_en = 0 deselects every scan input outside shift, and shift drives both clocks from the tester as related clocks and times the hop (DR-9)"

# Engine top level
include = "signoff/kva_engine.limits.toml"
design = "designs/kva_engine.json"
# The top holds about 104,000 cells and eight hardened tiles
patience = 2

[files]
synth = "build/syn/kva_engine/synth.v"
def = "build/kva_engine/final.def"
gds = "build/kva_engine/final.gds"

# Power from the workload run with pclk at its functional 10 ns. The bench runs APB at
# 2.5 ns by default to shorten the bias table writes.
[power]
workload = "test=workload +pclk_ns=10"
# Each tile draws its own signed-off power, SRAMs included (run R65), since its
# timing view carries no power (SR-6)
macro_mw.kva_tile = 49.42

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kva_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kva_engine_capture.sdc"]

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

# Hardened head tile, placed eight times
[[macro]]
name = "kva_tile"
lef = "build/kva_tile/kva_tile.lef"
gds = "build/kva_tile/final.gds"
lib = { slow = "build/kva_tile/kva_tile_slow.lib", typical = "build/kva_tile/kva_tile_typical.lib", fast = "build/kva_tile/kva_tile_fast.lib" }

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

# Head tile partition, B0 stepping
include = "signoff/kva_tile.limits.toml"
name = "kva_tile_b0"
design = "designs/kva_tile.json"

# Build folders of synthesis, the frozen A0 tile and the B0 ECO
[vars]
syn = "build/syn"
a0 = "build/kva_tile"
b0 = "build/b0"

[files]
synth = "$syn/kva_tile/synth.v"
def = "$b0/kva_tile/final.def"
gds = "$b0/kva_tile/final.gds"

# Frozen A0 layout
# Cells may be added, resized or moved by up to 5 um, within 4% of the tile's A0
# instances, and the power grid and the SRAMs' places must not change, which no key here
# expresses. scripts/check_b0_changes.py checks them on the two DEFs. The data-net limit
# of 80 ps is set in the B0 constraints, which the electrical check reads, because the
# locked limits hold 120 ps.
[frozen]
start = "$a0/final.def"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B0 ECO changes timing alone, on the routed A0 tile"

# Modes, with the B0 hold uncertainty of 10 ps and data-net transition of 80 ps
[[mode]]
name = "func"
sdc = ["constraints/kva_tile_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_tile_b0_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kva_tile_b0_capture.sdc"]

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

# Port budgets on the spine edge, shared with the engine's column taps
[[timing.port]]
name = ["fetch_*", "cand_*", "mb_*", "cfg_*", "res_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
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

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Inputs that the one-lane tile does not read
[[allow]]
what = "unread_input"
names = ["test_mode", "mb_lanes[1]", "mb_lanes[2]", "mb_recip[12]", "mb_recip[13]", "mb_recip[14]", "mb_recip[15]"]
reason = "test_mode has no reset bypass to drive in the tile and stays for the common test interface; mb_lanes bits 1 and 2 select lanes that LANES = 1 does not build; 1/n of n from 1 to 512 has sign 0 and exponent field 118 to 127, so bits 15 to 12 of mb_recip are constant and the lane reads bits 11 to 0"

# Head tile partition
include = "signoff/kva_tile.limits.toml"
design = "designs/kva_tile.json"

[files]
synth = "build/syn/kva_tile/synth.v"
def = "build/kva_tile/final.def"
gds = "build/kva_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kva_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kva_tile_capture.sdc"]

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

include = "signoff/dir_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/dir_slice.v"
def = "build/flow/final/dir_slice.def"
gds = "build/flow/final/dir_slice.gds"

# SUPPLY
# The tile's bumps stand over the slice at 50 um pitch, VDD and VSS alternating, as the specification's
# supply connection points give them. Each bump's 16 um pad lands on the one M9 strap of its net under
# it, at three points 6 um apart. Core coordinates are moved by the core's offset of 2.16 um in the die.

[power]
sources.VDD = [
    ["M9", 32.16, 28.16], ["M9", 32.16, 34.16], ["M9", 32.16, 40.16],
    ["M9", 128.16, 28.16], ["M9", 128.16, 34.16], ["M9", 128.16, 40.16],
    ["M9", 224.16, 28.16], ["M9", 224.16, 34.16], ["M9", 224.16, 40.16],
    ["M9", 80.16, 78.16], ["M9", 80.16, 84.16], ["M9", 80.16, 90.16],
    ["M9", 176.16, 78.16], ["M9", 176.16, 84.16], ["M9", 176.16, 90.16],
    ["M9", 272.16, 78.16], ["M9", 272.16, 84.16], ["M9", 272.16, 90.16],
    ["M9", 32.16, 128.16], ["M9", 32.16, 134.16], ["M9", 32.16, 140.16],
    ["M9", 128.16, 128.16], ["M9", 128.16, 134.16], ["M9", 128.16, 140.16],
    ["M9", 224.16, 128.16], ["M9", 224.16, 134.16], ["M9", 224.16, 140.16],
    ["M9", 80.16, 178.16], ["M9", 80.16, 184.16], ["M9", 80.16, 190.16],
    ["M9", 176.16, 178.16], ["M9", 176.16, 184.16], ["M9", 176.16, 190.16],
    ["M9", 272.16, 178.16], ["M9", 272.16, 184.16], ["M9", 272.16, 190.16],
]
sources.VSS = [
    ["M9", 74.16, 28.16], ["M9", 74.16, 34.16], ["M9", 74.16, 40.16],
    ["M9", 182.16, 28.16], ["M9", 182.16, 34.16], ["M9", 182.16, 40.16],
    ["M9", 278.16, 28.16], ["M9", 278.16, 34.16], ["M9", 278.16, 40.16],
    ["M9", 26.16, 78.16], ["M9", 26.16, 84.16], ["M9", 26.16, 90.16],
    ["M9", 122.16, 78.16], ["M9", 122.16, 84.16], ["M9", 122.16, 90.16],
    ["M9", 230.16, 78.16], ["M9", 230.16, 84.16], ["M9", 230.16, 90.16],
    ["M9", 74.16, 128.16], ["M9", 74.16, 134.16], ["M9", 74.16, 140.16],
    ["M9", 182.16, 128.16], ["M9", 182.16, 134.16], ["M9", 182.16, 140.16],
    ["M9", 278.16, 128.16], ["M9", 278.16, 134.16], ["M9", 278.16, 140.16],
    ["M9", 26.16, 178.16], ["M9", 26.16, 184.16], ["M9", 26.16, 190.16],
    ["M9", 122.16, 178.16], ["M9", 122.16, 184.16], ["M9", 122.16, 190.16],
    ["M9", 230.16, 178.16], ["M9", 230.16, 184.16], ["M9", 230.16, 190.16],
]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION
# The specification budgets the functional links only. The test ports take the mesh stop's budget in
# the functional mode, and every pin in the shift mode is driven and sampled by the tester at a fifth of
# the scan period. The clock and reset pins have only a driver.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and the eight chains stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through a two-stage synchronizer on clk"

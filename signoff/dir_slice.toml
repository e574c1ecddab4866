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
reason = "scan flip-flops are swapped after the floorplan, and the eight chains are stitched after global placement and again by clock leaf after the clock tree"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]",
  "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]",
  "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
  "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]",
  "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]",
  "req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]",
  "req_data[6]", "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]",
  "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]"
]
reason = "every writable register field lies in the low byte of its word, so the upper write data and strobes are never read, and req_data[16:0] is reserved and ignored by the request format"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the bus answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through a two-stage synchronizer on clk"

# PLANTED FAULTS
# Each breaks the rule that one of the bench's directed cases checks, and that case's run must fail.
[[fault]]
patch = "tests/faults/stale_wb_writes_bank.patch"
fails = "bench:run/test=castout"

[[fault]]
patch = "tests/faults/core_acks_early.patch"
fails = "bench:run/test=castout"

[[fault]]
patch = "tests/faults/free_entry_reoffered.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/faults/mem_pass_room_loose.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/faults/inv_pass_room_loose.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/faults/arrival_no_dependency.patch"
fails = "bench:run/test=same_set"

[[fault]]
patch = "tests/faults/csr_phase_inverted.patch"
fails = "bench:run/test=ctrl_reset"

[[fault]]
patch = "tests/faults/answer_waits_for_empty_bank.patch"
fails = "bench:run/test=latency"

# AREA AND POWER OF RELEASE 1.1
# Placed standard cells without taps and fillers, their area, and their power at TT on the sustained
# workload (the memories' fixed figure taken off), against release 1.0's 82,568 cells, 12,350 um2 and
# 19.74 mW.
[[goal]]
figure = "placed_cells"
max = 72000

[[goal]]
figure = "cell_area_um2"
max = 12350

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.77

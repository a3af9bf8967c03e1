include = "signoff/ilex_bank.limits.toml"
design = "designs/ilex_bank.json"

[files]
synth = "build/ilex_bank/synth.v"
def = "build/ilex_bank/final.def"
gds = "build/ilex_bank/ilex_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilex_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilex_bank.shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The bench runs the whole slice, so the snoop engine's memory needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The budgets of the constraints, from the mean clock arrival at this level's registers.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.2665]
output_ns = [0.0, 0.1904]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

include = "signoff/ilex_snoop.limits.toml"
design = "designs/ilex_snoop.json"

[files]
synth = "build/ilex_snoop/synth.v"
def = "build/ilex_snoop/final.def"
gds = "build/ilex_snoop/ilex_snoop.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilex_snoop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilex_snoop.shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# The bench runs the whole slice, so the banks' memories need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The budgets of the constraints, from the mean clock arrival at this level's registers.
[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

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
name = ["snp_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

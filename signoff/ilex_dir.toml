include = "signoff/ilex_dir.limits.toml"
design = "design.json"

# Views of the routed partitions, as a stem that .lef, .gds and the corner libraries complete.
[vars]
bank_views = "build/ilex_bank/views/ilex_bank"
snoop_views = "build/ilex_snoop/views/ilex_snoop"
layout = "build/ilex_dir/final"

[files]
synth = "build/ilex_dir/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilex_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilex_dir.shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# PARTITIONS
[[macro]]
name = "ilex_bank"
lef = "$bank_views.lef"
gds = "$bank_views.gds"
lib = { slow = "${bank_views}_slow.lib", typical = "${bank_views}_typical.lib", fast = "${bank_views}_fast.lib" }
model = ["rtl/bank/*.sv"]

[[macro]]
name = "ilex_snoop"
lef = "$snoop_views.lef"
gds = "$snoop_views.gds"
lib = { slow = "${snoop_views}_slow.lib", typical = "${snoop_views}_typical.lib", fast = "${snoop_views}_fast.lib" }
model = ["rtl/snoop/*.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each passes a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_cfg_sync.ack", "u_cfg_sync.core_ready"]
reason = "request and acknowledge of the configuration handshake, and the core's ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.kind", "u_apb_regs.index", "u_apb_regs.hold_wdata", "u_apb_regs.win_base", "u_apb_regs.win_limit", "u_apb_regs.inject", "u_apb_regs.ctrl_enable"]
reason = "held in the APB domain from the request until its acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot"]
reason = "held in the core from the acknowledge until the next request, and read by APB only on the synchronized acknowledge"

# POWER
# Bumps stand 40 um apart on each rail, VDD and VSS offset by half a pitch in both directions. Each 16 um pad
# feeds the M9 strap below it at three points.
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0], ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0], ["M9", 20.0, 134.0], ["M9", 20.0, 140.0], ["M9", 20.0, 146.0], ["M9", 20.0, 174.0], ["M9", 20.0, 180.0], ["M9", 20.0, 186.0], ["M9", 20.0, 214.0], ["M9", 20.0, 220.0], ["M9", 20.0, 226.0], ["M9", 20.0, 254.0], ["M9", 20.0, 260.0], ["M9", 20.0, 266.0],
  ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0], ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0], ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0], ["M9", 60.0, 134.0], ["M9", 60.0, 140.0], ["M9", 60.0, 146.0], ["M9", 60.0, 174.0], ["M9", 60.0, 180.0], ["M9", 60.0, 186.0], ["M9", 60.0, 214.0], ["M9", 60.0, 220.0], ["M9", 60.0, 226.0], ["M9", 60.0, 254.0], ["M9", 60.0, 260.0], ["M9", 60.0, 266.0],
  ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 134.0], ["M9", 100.0, 140.0], ["M9", 100.0, 146.0], ["M9", 100.0, 174.0], ["M9", 100.0, 180.0], ["M9", 100.0, 186.0], ["M9", 100.0, 214.0], ["M9", 100.0, 220.0], ["M9", 100.0, 226.0], ["M9", 100.0, 254.0], ["M9", 100.0, 260.0], ["M9", 100.0, 266.0],
  ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0], ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0], ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0], ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0], ["M9", 140.0, 174.0], ["M9", 140.0, 180.0], ["M9", 140.0, 186.0], ["M9", 140.0, 214.0], ["M9", 140.0, 220.0], ["M9", 140.0, 226.0], ["M9", 140.0, 254.0], ["M9", 140.0, 260.0], ["M9", 140.0, 266.0],
  ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0], ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0], ["M9", 180.0, 134.0], ["M9", 180.0, 140.0], ["M9", 180.0, 146.0], ["M9", 180.0, 174.0], ["M9", 180.0, 180.0], ["M9", 180.0, 186.0], ["M9", 180.0, 214.0], ["M9", 180.0, 220.0], ["M9", 180.0, 226.0], ["M9", 180.0, 254.0], ["M9", 180.0, 260.0], ["M9", 180.0, 266.0],
  ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0], ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0], ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0], ["M9", 220.0, 134.0], ["M9", 220.0, 140.0], ["M9", 220.0, 146.0], ["M9", 220.0, 174.0], ["M9", 220.0, 180.0], ["M9", 220.0, 186.0], ["M9", 220.0, 214.0], ["M9", 220.0, 220.0], ["M9", 220.0, 226.0], ["M9", 220.0, 254.0], ["M9", 220.0, 260.0], ["M9", 220.0, 266.0],
  ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0], ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0], ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 260.0, 134.0], ["M9", 260.0, 140.0], ["M9", 260.0, 146.0], ["M9", 260.0, 174.0], ["M9", 260.0, 180.0], ["M9", 260.0, 186.0], ["M9", 260.0, 214.0], ["M9", 260.0, 220.0], ["M9", 260.0, 226.0], ["M9", 260.0, 254.0], ["M9", 260.0, 260.0], ["M9", 260.0, 266.0],
  ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0], ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 300.0, 134.0], ["M9", 300.0, 140.0], ["M9", 300.0, 146.0], ["M9", 300.0, 174.0], ["M9", 300.0, 180.0], ["M9", 300.0, 186.0], ["M9", 300.0, 214.0], ["M9", 300.0, 220.0], ["M9", 300.0, 226.0], ["M9", 300.0, 254.0], ["M9", 300.0, 260.0], ["M9", 300.0, 266.0],
  ["M9", 340.0, 14.0], ["M9", 340.0, 20.0], ["M9", 340.0, 26.0], ["M9", 340.0, 54.0], ["M9", 340.0, 60.0], ["M9", 340.0, 66.0], ["M9", 340.0, 94.0], ["M9", 340.0, 100.0], ["M9", 340.0, 106.0], ["M9", 340.0, 134.0], ["M9", 340.0, 140.0], ["M9", 340.0, 146.0], ["M9", 340.0, 174.0], ["M9", 340.0, 180.0], ["M9", 340.0, 186.0], ["M9", 340.0, 214.0], ["M9", 340.0, 220.0], ["M9", 340.0, 226.0], ["M9", 340.0, 254.0], ["M9", 340.0, 260.0], ["M9", 340.0, 266.0],
  ["M9", 380.0, 14.0], ["M9", 380.0, 20.0], ["M9", 380.0, 26.0], ["M9", 380.0, 54.0], ["M9", 380.0, 60.0], ["M9", 380.0, 66.0], ["M9", 380.0, 94.0], ["M9", 380.0, 100.0], ["M9", 380.0, 106.0], ["M9", 380.0, 134.0], ["M9", 380.0, 140.0], ["M9", 380.0, 146.0], ["M9", 380.0, 174.0], ["M9", 380.0, 180.0], ["M9", 380.0, 186.0], ["M9", 380.0, 214.0], ["M9", 380.0, 220.0], ["M9", 380.0, 226.0], ["M9", 380.0, 254.0], ["M9", 380.0, 260.0], ["M9", 380.0, 266.0],
  ["M9", 420.0, 14.0], ["M9", 420.0, 20.0], ["M9", 420.0, 26.0], ["M9", 420.0, 54.0], ["M9", 420.0, 60.0], ["M9", 420.0, 66.0], ["M9", 420.0, 94.0], ["M9", 420.0, 100.0], ["M9", 420.0, 106.0], ["M9", 420.0, 134.0], ["M9", 420.0, 140.0], ["M9", 420.0, 146.0], ["M9", 420.0, 174.0], ["M9", 420.0, 180.0], ["M9", 420.0, 186.0], ["M9", 420.0, 214.0], ["M9", 420.0, 220.0], ["M9", 420.0, 226.0], ["M9", 420.0, 254.0], ["M9", 420.0, 260.0], ["M9", 420.0, 266.0],
  ["M9", 460.0, 14.0], ["M9", 460.0, 20.0], ["M9", 460.0, 26.0], ["M9", 460.0, 54.0], ["M9", 460.0, 60.0], ["M9", 460.0, 66.0], ["M9", 460.0, 94.0], ["M9", 460.0, 100.0], ["M9", 460.0, 106.0], ["M9", 460.0, 134.0], ["M9", 460.0, 140.0], ["M9", 460.0, 146.0], ["M9", 460.0, 174.0], ["M9", 460.0, 180.0], ["M9", 460.0, 186.0], ["M9", 460.0, 214.0], ["M9", 460.0, 220.0], ["M9", 460.0, 226.0], ["M9", 460.0, 254.0], ["M9", 460.0, 260.0], ["M9", 460.0, 266.0],
  ["M9", 500.0, 14.0], ["M9", 500.0, 20.0], ["M9", 500.0, 26.0], ["M9", 500.0, 54.0], ["M9", 500.0, 60.0], ["M9", 500.0, 66.0], ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0], ["M9", 500.0, 134.0], ["M9", 500.0, 140.0], ["M9", 500.0, 146.0], ["M9", 500.0, 174.0], ["M9", 500.0, 180.0], ["M9", 500.0, 186.0], ["M9", 500.0, 214.0], ["M9", 500.0, 220.0], ["M9", 500.0, 226.0], ["M9", 500.0, 254.0], ["M9", 500.0, 260.0], ["M9", 500.0, 266.0],
]
sources.VSS = [
  ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0], ["M9", 40.0, 114.0], ["M9", 40.0, 120.0], ["M9", 40.0, 126.0], ["M9", 40.0, 154.0], ["M9", 40.0, 160.0], ["M9", 40.0, 166.0], ["M9", 40.0, 194.0], ["M9", 40.0, 200.0], ["M9", 40.0, 206.0], ["M9", 40.0, 234.0], ["M9", 40.0, 240.0], ["M9", 40.0, 246.0],
  ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0], ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0], ["M9", 80.0, 114.0], ["M9", 80.0, 120.0], ["M9", 80.0, 126.0], ["M9", 80.0, 154.0], ["M9", 80.0, 160.0], ["M9", 80.0, 166.0], ["M9", 80.0, 194.0], ["M9", 80.0, 200.0], ["M9", 80.0, 206.0], ["M9", 80.0, 234.0], ["M9", 80.0, 240.0], ["M9", 80.0, 246.0],
  ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0], ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 120.0, 154.0], ["M9", 120.0, 160.0], ["M9", 120.0, 166.0], ["M9", 120.0, 194.0], ["M9", 120.0, 200.0], ["M9", 120.0, 206.0], ["M9", 120.0, 234.0], ["M9", 120.0, 240.0], ["M9", 120.0, 246.0],
  ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0], ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0], ["M9", 160.0, 114.0], ["M9", 160.0, 120.0], ["M9", 160.0, 126.0], ["M9", 160.0, 154.0], ["M9", 160.0, 160.0], ["M9", 160.0, 166.0], ["M9", 160.0, 194.0], ["M9", 160.0, 200.0], ["M9", 160.0, 206.0], ["M9", 160.0, 234.0], ["M9", 160.0, 240.0], ["M9", 160.0, 246.0],
  ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0], ["M9", 200.0, 114.0], ["M9", 200.0, 120.0], ["M9", 200.0, 126.0], ["M9", 200.0, 154.0], ["M9", 200.0, 160.0], ["M9", 200.0, 166.0], ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 200.0, 234.0], ["M9", 200.0, 240.0], ["M9", 200.0, 246.0],
  ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0], ["M9", 240.0, 74.0], ["M9", 240.0, 80.0], ["M9", 240.0, 86.0], ["M9", 240.0, 114.0], ["M9", 240.0, 120.0], ["M9", 240.0, 126.0], ["M9", 240.0, 154.0], ["M9", 240.0, 160.0], ["M9", 240.0, 166.0], ["M9", 240.0, 194.0], ["M9", 240.0, 200.0], ["M9", 240.0, 206.0], ["M9", 240.0, 234.0], ["M9", 240.0, 240.0], ["M9", 240.0, 246.0],
  ["M9", 280.0, 34.0], ["M9", 280.0, 40.0], ["M9", 280.0, 46.0], ["M9", 280.0, 74.0], ["M9", 280.0, 80.0], ["M9", 280.0, 86.0], ["M9", 280.0, 114.0], ["M9", 280.0, 120.0], ["M9", 280.0, 126.0], ["M9", 280.0, 154.0], ["M9", 280.0, 160.0], ["M9", 280.0, 166.0], ["M9", 280.0, 194.0], ["M9", 280.0, 200.0], ["M9", 280.0, 206.0], ["M9", 280.0, 234.0], ["M9", 280.0, 240.0], ["M9", 280.0, 246.0],
  ["M9", 320.0, 34.0], ["M9", 320.0, 40.0], ["M9", 320.0, 46.0], ["M9", 320.0, 74.0], ["M9", 320.0, 80.0], ["M9", 320.0, 86.0], ["M9", 320.0, 114.0], ["M9", 320.0, 120.0], ["M9", 320.0, 126.0], ["M9", 320.0, 154.0], ["M9", 320.0, 160.0], ["M9", 320.0, 166.0], ["M9", 320.0, 194.0], ["M9", 320.0, 200.0], ["M9", 320.0, 206.0], ["M9", 320.0, 234.0], ["M9", 320.0, 240.0], ["M9", 320.0, 246.0],
  ["M9", 360.0, 34.0], ["M9", 360.0, 40.0], ["M9", 360.0, 46.0], ["M9", 360.0, 74.0], ["M9", 360.0, 80.0], ["M9", 360.0, 86.0], ["M9", 360.0, 114.0], ["M9", 360.0, 120.0], ["M9", 360.0, 126.0], ["M9", 360.0, 154.0], ["M9", 360.0, 160.0], ["M9", 360.0, 166.0], ["M9", 360.0, 194.0], ["M9", 360.0, 200.0], ["M9", 360.0, 206.0], ["M9", 360.0, 234.0], ["M9", 360.0, 240.0], ["M9", 360.0, 246.0],
  ["M9", 400.0, 34.0], ["M9", 400.0, 40.0], ["M9", 400.0, 46.0], ["M9", 400.0, 74.0], ["M9", 400.0, 80.0], ["M9", 400.0, 86.0], ["M9", 400.0, 114.0], ["M9", 400.0, 120.0], ["M9", 400.0, 126.0], ["M9", 400.0, 154.0], ["M9", 400.0, 160.0], ["M9", 400.0, 166.0], ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0], ["M9", 400.0, 234.0], ["M9", 400.0, 240.0], ["M9", 400.0, 246.0],
  ["M9", 440.0, 34.0], ["M9", 440.0, 40.0], ["M9", 440.0, 46.0], ["M9", 440.0, 74.0], ["M9", 440.0, 80.0], ["M9", 440.0, 86.0], ["M9", 440.0, 114.0], ["M9", 440.0, 120.0], ["M9", 440.0, 126.0], ["M9", 440.0, 154.0], ["M9", 440.0, 160.0], ["M9", 440.0, 166.0], ["M9", 440.0, 194.0], ["M9", 440.0, 200.0], ["M9", 440.0, 206.0], ["M9", 440.0, 234.0], ["M9", 440.0, 240.0], ["M9", 440.0, 246.0],
  ["M9", 480.0, 34.0], ["M9", 480.0, 40.0], ["M9", 480.0, 46.0], ["M9", 480.0, 74.0], ["M9", 480.0, 80.0], ["M9", 480.0, 86.0], ["M9", 480.0, 114.0], ["M9", 480.0, 120.0], ["M9", 480.0, 126.0], ["M9", 480.0, 154.0], ["M9", 480.0, 160.0], ["M9", 480.0, 166.0], ["M9", 480.0, 194.0], ["M9", 480.0, 200.0], ["M9", 480.0, 206.0], ["M9", 480.0, 234.0], ["M9", 480.0, 240.0], ["M9", 480.0, 246.0],
  ["M9", 520.0, 34.0], ["M9", 520.0, 40.0], ["M9", 520.0, 46.0], ["M9", 520.0, 74.0], ["M9", 520.0, 80.0], ["M9", 520.0, 86.0], ["M9", 520.0, 114.0], ["M9", 520.0, 120.0], ["M9", 520.0, 126.0], ["M9", 520.0, 154.0], ["M9", 520.0, 160.0], ["M9", 520.0, 166.0], ["M9", 520.0, 194.0], ["M9", 520.0, 200.0], ["M9", 520.0, 206.0], ["M9", 520.0, 234.0], ["M9", 520.0, 240.0], ["M9", 520.0, 246.0],
]

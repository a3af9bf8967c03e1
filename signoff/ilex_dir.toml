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
# feeds the M9 strap below it at three points. The M9 straps run up the die from 13.2 to 274.8 um, VDD centred at
# 39.2 um plus multiples of 40 um and VSS at 19.2 um plus multiples of 40 um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 39.2, 14.0], ["M9", 39.2, 20.0], ["M9", 39.2, 26.0], ["M9", 39.2, 54.0], ["M9", 39.2, 60.0], ["M9", 39.2, 66.0], ["M9", 39.2, 94.0], ["M9", 39.2, 100.0], ["M9", 39.2, 106.0], ["M9", 39.2, 134.0], ["M9", 39.2, 140.0], ["M9", 39.2, 146.0], ["M9", 39.2, 174.0], ["M9", 39.2, 180.0], ["M9", 39.2, 186.0], ["M9", 39.2, 214.0], ["M9", 39.2, 220.0], ["M9", 39.2, 226.0], ["M9", 39.2, 254.0], ["M9", 39.2, 260.0], ["M9", 39.2, 266.0],
  ["M9", 79.2, 14.0], ["M9", 79.2, 20.0], ["M9", 79.2, 26.0], ["M9", 79.2, 54.0], ["M9", 79.2, 60.0], ["M9", 79.2, 66.0], ["M9", 79.2, 94.0], ["M9", 79.2, 100.0], ["M9", 79.2, 106.0], ["M9", 79.2, 134.0], ["M9", 79.2, 140.0], ["M9", 79.2, 146.0], ["M9", 79.2, 174.0], ["M9", 79.2, 180.0], ["M9", 79.2, 186.0], ["M9", 79.2, 214.0], ["M9", 79.2, 220.0], ["M9", 79.2, 226.0], ["M9", 79.2, 254.0], ["M9", 79.2, 260.0], ["M9", 79.2, 266.0],
  ["M9", 119.2, 14.0], ["M9", 119.2, 20.0], ["M9", 119.2, 26.0], ["M9", 119.2, 54.0], ["M9", 119.2, 60.0], ["M9", 119.2, 66.0], ["M9", 119.2, 94.0], ["M9", 119.2, 100.0], ["M9", 119.2, 106.0], ["M9", 119.2, 134.0], ["M9", 119.2, 140.0], ["M9", 119.2, 146.0], ["M9", 119.2, 174.0], ["M9", 119.2, 180.0], ["M9", 119.2, 186.0], ["M9", 119.2, 214.0], ["M9", 119.2, 220.0], ["M9", 119.2, 226.0], ["M9", 119.2, 254.0], ["M9", 119.2, 260.0], ["M9", 119.2, 266.0],
  ["M9", 159.2, 14.0], ["M9", 159.2, 20.0], ["M9", 159.2, 26.0], ["M9", 159.2, 54.0], ["M9", 159.2, 60.0], ["M9", 159.2, 66.0], ["M9", 159.2, 94.0], ["M9", 159.2, 100.0], ["M9", 159.2, 106.0], ["M9", 159.2, 134.0], ["M9", 159.2, 140.0], ["M9", 159.2, 146.0], ["M9", 159.2, 174.0], ["M9", 159.2, 180.0], ["M9", 159.2, 186.0], ["M9", 159.2, 214.0], ["M9", 159.2, 220.0], ["M9", 159.2, 226.0], ["M9", 159.2, 254.0], ["M9", 159.2, 260.0], ["M9", 159.2, 266.0],
  ["M9", 199.2, 14.0], ["M9", 199.2, 20.0], ["M9", 199.2, 26.0], ["M9", 199.2, 54.0], ["M9", 199.2, 60.0], ["M9", 199.2, 66.0], ["M9", 199.2, 94.0], ["M9", 199.2, 100.0], ["M9", 199.2, 106.0], ["M9", 199.2, 134.0], ["M9", 199.2, 140.0], ["M9", 199.2, 146.0], ["M9", 199.2, 174.0], ["M9", 199.2, 180.0], ["M9", 199.2, 186.0], ["M9", 199.2, 214.0], ["M9", 199.2, 220.0], ["M9", 199.2, 226.0], ["M9", 199.2, 254.0], ["M9", 199.2, 260.0], ["M9", 199.2, 266.0],
  ["M9", 239.2, 14.0], ["M9", 239.2, 20.0], ["M9", 239.2, 26.0], ["M9", 239.2, 54.0], ["M9", 239.2, 60.0], ["M9", 239.2, 66.0], ["M9", 239.2, 94.0], ["M9", 239.2, 100.0], ["M9", 239.2, 106.0], ["M9", 239.2, 134.0], ["M9", 239.2, 140.0], ["M9", 239.2, 146.0], ["M9", 239.2, 174.0], ["M9", 239.2, 180.0], ["M9", 239.2, 186.0], ["M9", 239.2, 214.0], ["M9", 239.2, 220.0], ["M9", 239.2, 226.0], ["M9", 239.2, 254.0], ["M9", 239.2, 260.0], ["M9", 239.2, 266.0],
  ["M9", 279.2, 14.0], ["M9", 279.2, 20.0], ["M9", 279.2, 26.0], ["M9", 279.2, 54.0], ["M9", 279.2, 60.0], ["M9", 279.2, 66.0], ["M9", 279.2, 94.0], ["M9", 279.2, 100.0], ["M9", 279.2, 106.0], ["M9", 279.2, 134.0], ["M9", 279.2, 140.0], ["M9", 279.2, 146.0], ["M9", 279.2, 174.0], ["M9", 279.2, 180.0], ["M9", 279.2, 186.0], ["M9", 279.2, 214.0], ["M9", 279.2, 220.0], ["M9", 279.2, 226.0], ["M9", 279.2, 254.0], ["M9", 279.2, 260.0], ["M9", 279.2, 266.0],
  ["M9", 319.2, 14.0], ["M9", 319.2, 20.0], ["M9", 319.2, 26.0], ["M9", 319.2, 54.0], ["M9", 319.2, 60.0], ["M9", 319.2, 66.0], ["M9", 319.2, 94.0], ["M9", 319.2, 100.0], ["M9", 319.2, 106.0], ["M9", 319.2, 134.0], ["M9", 319.2, 140.0], ["M9", 319.2, 146.0], ["M9", 319.2, 174.0], ["M9", 319.2, 180.0], ["M9", 319.2, 186.0], ["M9", 319.2, 214.0], ["M9", 319.2, 220.0], ["M9", 319.2, 226.0], ["M9", 319.2, 254.0], ["M9", 319.2, 260.0], ["M9", 319.2, 266.0],
  ["M9", 359.2, 14.0], ["M9", 359.2, 20.0], ["M9", 359.2, 26.0], ["M9", 359.2, 54.0], ["M9", 359.2, 60.0], ["M9", 359.2, 66.0], ["M9", 359.2, 94.0], ["M9", 359.2, 100.0], ["M9", 359.2, 106.0], ["M9", 359.2, 134.0], ["M9", 359.2, 140.0], ["M9", 359.2, 146.0], ["M9", 359.2, 174.0], ["M9", 359.2, 180.0], ["M9", 359.2, 186.0], ["M9", 359.2, 214.0], ["M9", 359.2, 220.0], ["M9", 359.2, 226.0], ["M9", 359.2, 254.0], ["M9", 359.2, 260.0], ["M9", 359.2, 266.0],
  ["M9", 399.2, 14.0], ["M9", 399.2, 20.0], ["M9", 399.2, 26.0], ["M9", 399.2, 54.0], ["M9", 399.2, 60.0], ["M9", 399.2, 66.0], ["M9", 399.2, 94.0], ["M9", 399.2, 100.0], ["M9", 399.2, 106.0], ["M9", 399.2, 134.0], ["M9", 399.2, 140.0], ["M9", 399.2, 146.0], ["M9", 399.2, 174.0], ["M9", 399.2, 180.0], ["M9", 399.2, 186.0], ["M9", 399.2, 214.0], ["M9", 399.2, 220.0], ["M9", 399.2, 226.0], ["M9", 399.2, 254.0], ["M9", 399.2, 260.0], ["M9", 399.2, 266.0],
  ["M9", 439.2, 14.0], ["M9", 439.2, 20.0], ["M9", 439.2, 26.0], ["M9", 439.2, 54.0], ["M9", 439.2, 60.0], ["M9", 439.2, 66.0], ["M9", 439.2, 94.0], ["M9", 439.2, 100.0], ["M9", 439.2, 106.0], ["M9", 439.2, 134.0], ["M9", 439.2, 140.0], ["M9", 439.2, 146.0], ["M9", 439.2, 174.0], ["M9", 439.2, 180.0], ["M9", 439.2, 186.0], ["M9", 439.2, 214.0], ["M9", 439.2, 220.0], ["M9", 439.2, 226.0], ["M9", 439.2, 254.0], ["M9", 439.2, 260.0], ["M9", 439.2, 266.0],
  ["M9", 479.2, 14.0], ["M9", 479.2, 20.0], ["M9", 479.2, 26.0], ["M9", 479.2, 54.0], ["M9", 479.2, 60.0], ["M9", 479.2, 66.0], ["M9", 479.2, 94.0], ["M9", 479.2, 100.0], ["M9", 479.2, 106.0], ["M9", 479.2, 134.0], ["M9", 479.2, 140.0], ["M9", 479.2, 146.0], ["M9", 479.2, 174.0], ["M9", 479.2, 180.0], ["M9", 479.2, 186.0], ["M9", 479.2, 214.0], ["M9", 479.2, 220.0], ["M9", 479.2, 226.0], ["M9", 479.2, 254.0], ["M9", 479.2, 260.0], ["M9", 479.2, 266.0],
  ["M9", 519.2, 14.0], ["M9", 519.2, 20.0], ["M9", 519.2, 26.0], ["M9", 519.2, 54.0], ["M9", 519.2, 60.0], ["M9", 519.2, 66.0], ["M9", 519.2, 94.0], ["M9", 519.2, 100.0], ["M9", 519.2, 106.0], ["M9", 519.2, 134.0], ["M9", 519.2, 140.0], ["M9", 519.2, 146.0], ["M9", 519.2, 174.0], ["M9", 519.2, 180.0], ["M9", 519.2, 186.0], ["M9", 519.2, 214.0], ["M9", 519.2, 220.0], ["M9", 519.2, 226.0], ["M9", 519.2, 254.0], ["M9", 519.2, 260.0], ["M9", 519.2, 266.0],
  ["M9", 559.2, 14.0], ["M9", 559.2, 20.0], ["M9", 559.2, 26.0], ["M9", 559.2, 54.0], ["M9", 559.2, 60.0], ["M9", 559.2, 66.0], ["M9", 559.2, 94.0], ["M9", 559.2, 100.0], ["M9", 559.2, 106.0], ["M9", 559.2, 134.0], ["M9", 559.2, 140.0], ["M9", 559.2, 146.0], ["M9", 559.2, 174.0], ["M9", 559.2, 180.0], ["M9", 559.2, 186.0], ["M9", 559.2, 214.0], ["M9", 559.2, 220.0], ["M9", 559.2, 226.0], ["M9", 559.2, 254.0], ["M9", 559.2, 260.0], ["M9", 559.2, 266.0],
]
sources.VSS = [
  ["M9", 19.2, 34.0], ["M9", 19.2, 40.0], ["M9", 19.2, 46.0], ["M9", 19.2, 74.0], ["M9", 19.2, 80.0], ["M9", 19.2, 86.0], ["M9", 19.2, 114.0], ["M9", 19.2, 120.0], ["M9", 19.2, 126.0], ["M9", 19.2, 154.0], ["M9", 19.2, 160.0], ["M9", 19.2, 166.0], ["M9", 19.2, 194.0], ["M9", 19.2, 200.0], ["M9", 19.2, 206.0], ["M9", 19.2, 234.0], ["M9", 19.2, 240.0], ["M9", 19.2, 246.0],
  ["M9", 59.2, 34.0], ["M9", 59.2, 40.0], ["M9", 59.2, 46.0], ["M9", 59.2, 74.0], ["M9", 59.2, 80.0], ["M9", 59.2, 86.0], ["M9", 59.2, 114.0], ["M9", 59.2, 120.0], ["M9", 59.2, 126.0], ["M9", 59.2, 154.0], ["M9", 59.2, 160.0], ["M9", 59.2, 166.0], ["M9", 59.2, 194.0], ["M9", 59.2, 200.0], ["M9", 59.2, 206.0], ["M9", 59.2, 234.0], ["M9", 59.2, 240.0], ["M9", 59.2, 246.0],
  ["M9", 99.2, 34.0], ["M9", 99.2, 40.0], ["M9", 99.2, 46.0], ["M9", 99.2, 74.0], ["M9", 99.2, 80.0], ["M9", 99.2, 86.0], ["M9", 99.2, 114.0], ["M9", 99.2, 120.0], ["M9", 99.2, 126.0], ["M9", 99.2, 154.0], ["M9", 99.2, 160.0], ["M9", 99.2, 166.0], ["M9", 99.2, 194.0], ["M9", 99.2, 200.0], ["M9", 99.2, 206.0], ["M9", 99.2, 234.0], ["M9", 99.2, 240.0], ["M9", 99.2, 246.0],
  ["M9", 139.2, 34.0], ["M9", 139.2, 40.0], ["M9", 139.2, 46.0], ["M9", 139.2, 74.0], ["M9", 139.2, 80.0], ["M9", 139.2, 86.0], ["M9", 139.2, 114.0], ["M9", 139.2, 120.0], ["M9", 139.2, 126.0], ["M9", 139.2, 154.0], ["M9", 139.2, 160.0], ["M9", 139.2, 166.0], ["M9", 139.2, 194.0], ["M9", 139.2, 200.0], ["M9", 139.2, 206.0], ["M9", 139.2, 234.0], ["M9", 139.2, 240.0], ["M9", 139.2, 246.0],
  ["M9", 179.2, 34.0], ["M9", 179.2, 40.0], ["M9", 179.2, 46.0], ["M9", 179.2, 74.0], ["M9", 179.2, 80.0], ["M9", 179.2, 86.0], ["M9", 179.2, 114.0], ["M9", 179.2, 120.0], ["M9", 179.2, 126.0], ["M9", 179.2, 154.0], ["M9", 179.2, 160.0], ["M9", 179.2, 166.0], ["M9", 179.2, 194.0], ["M9", 179.2, 200.0], ["M9", 179.2, 206.0], ["M9", 179.2, 234.0], ["M9", 179.2, 240.0], ["M9", 179.2, 246.0],
  ["M9", 219.2, 34.0], ["M9", 219.2, 40.0], ["M9", 219.2, 46.0], ["M9", 219.2, 74.0], ["M9", 219.2, 80.0], ["M9", 219.2, 86.0], ["M9", 219.2, 114.0], ["M9", 219.2, 120.0], ["M9", 219.2, 126.0], ["M9", 219.2, 154.0], ["M9", 219.2, 160.0], ["M9", 219.2, 166.0], ["M9", 219.2, 194.0], ["M9", 219.2, 200.0], ["M9", 219.2, 206.0], ["M9", 219.2, 234.0], ["M9", 219.2, 240.0], ["M9", 219.2, 246.0],
  ["M9", 259.2, 34.0], ["M9", 259.2, 40.0], ["M9", 259.2, 46.0], ["M9", 259.2, 74.0], ["M9", 259.2, 80.0], ["M9", 259.2, 86.0], ["M9", 259.2, 114.0], ["M9", 259.2, 120.0], ["M9", 259.2, 126.0], ["M9", 259.2, 154.0], ["M9", 259.2, 160.0], ["M9", 259.2, 166.0], ["M9", 259.2, 194.0], ["M9", 259.2, 200.0], ["M9", 259.2, 206.0], ["M9", 259.2, 234.0], ["M9", 259.2, 240.0], ["M9", 259.2, 246.0],
  ["M9", 299.2, 34.0], ["M9", 299.2, 40.0], ["M9", 299.2, 46.0], ["M9", 299.2, 74.0], ["M9", 299.2, 80.0], ["M9", 299.2, 86.0], ["M9", 299.2, 114.0], ["M9", 299.2, 120.0], ["M9", 299.2, 126.0], ["M9", 299.2, 154.0], ["M9", 299.2, 160.0], ["M9", 299.2, 166.0], ["M9", 299.2, 194.0], ["M9", 299.2, 200.0], ["M9", 299.2, 206.0], ["M9", 299.2, 234.0], ["M9", 299.2, 240.0], ["M9", 299.2, 246.0],
  ["M9", 339.2, 34.0], ["M9", 339.2, 40.0], ["M9", 339.2, 46.0], ["M9", 339.2, 74.0], ["M9", 339.2, 80.0], ["M9", 339.2, 86.0], ["M9", 339.2, 114.0], ["M9", 339.2, 120.0], ["M9", 339.2, 126.0], ["M9", 339.2, 154.0], ["M9", 339.2, 160.0], ["M9", 339.2, 166.0], ["M9", 339.2, 194.0], ["M9", 339.2, 200.0], ["M9", 339.2, 206.0], ["M9", 339.2, 234.0], ["M9", 339.2, 240.0], ["M9", 339.2, 246.0],
  ["M9", 379.2, 34.0], ["M9", 379.2, 40.0], ["M9", 379.2, 46.0], ["M9", 379.2, 74.0], ["M9", 379.2, 80.0], ["M9", 379.2, 86.0], ["M9", 379.2, 114.0], ["M9", 379.2, 120.0], ["M9", 379.2, 126.0], ["M9", 379.2, 154.0], ["M9", 379.2, 160.0], ["M9", 379.2, 166.0], ["M9", 379.2, 194.0], ["M9", 379.2, 200.0], ["M9", 379.2, 206.0], ["M9", 379.2, 234.0], ["M9", 379.2, 240.0], ["M9", 379.2, 246.0],
  ["M9", 419.2, 34.0], ["M9", 419.2, 40.0], ["M9", 419.2, 46.0], ["M9", 419.2, 74.0], ["M9", 419.2, 80.0], ["M9", 419.2, 86.0], ["M9", 419.2, 114.0], ["M9", 419.2, 120.0], ["M9", 419.2, 126.0], ["M9", 419.2, 154.0], ["M9", 419.2, 160.0], ["M9", 419.2, 166.0], ["M9", 419.2, 194.0], ["M9", 419.2, 200.0], ["M9", 419.2, 206.0], ["M9", 419.2, 234.0], ["M9", 419.2, 240.0], ["M9", 419.2, 246.0],
  ["M9", 459.2, 34.0], ["M9", 459.2, 40.0], ["M9", 459.2, 46.0], ["M9", 459.2, 74.0], ["M9", 459.2, 80.0], ["M9", 459.2, 86.0], ["M9", 459.2, 114.0], ["M9", 459.2, 120.0], ["M9", 459.2, 126.0], ["M9", 459.2, 154.0], ["M9", 459.2, 160.0], ["M9", 459.2, 166.0], ["M9", 459.2, 194.0], ["M9", 459.2, 200.0], ["M9", 459.2, 206.0], ["M9", 459.2, 234.0], ["M9", 459.2, 240.0], ["M9", 459.2, 246.0],
  ["M9", 499.2, 34.0], ["M9", 499.2, 40.0], ["M9", 499.2, 46.0], ["M9", 499.2, 74.0], ["M9", 499.2, 80.0], ["M9", 499.2, 86.0], ["M9", 499.2, 114.0], ["M9", 499.2, 120.0], ["M9", 499.2, 126.0], ["M9", 499.2, 154.0], ["M9", 499.2, 160.0], ["M9", 499.2, 166.0], ["M9", 499.2, 194.0], ["M9", 499.2, 200.0], ["M9", 499.2, 206.0], ["M9", 499.2, 234.0], ["M9", 499.2, 240.0], ["M9", 499.2, 246.0],
  ["M9", 539.2, 34.0], ["M9", 539.2, 40.0], ["M9", 539.2, 46.0], ["M9", 539.2, 74.0], ["M9", 539.2, 80.0], ["M9", 539.2, 86.0], ["M9", 539.2, 114.0], ["M9", 539.2, 120.0], ["M9", 539.2, 126.0], ["M9", 539.2, 154.0], ["M9", 539.2, 160.0], ["M9", 539.2, 166.0], ["M9", 539.2, 194.0], ["M9", 539.2, 200.0], ["M9", 539.2, 206.0], ["M9", 539.2, 234.0], ["M9", 539.2, 240.0], ["M9", 539.2, 246.0],
  ["M9", 579.2, 34.0], ["M9", 579.2, 40.0], ["M9", 579.2, 46.0], ["M9", 579.2, 74.0], ["M9", 579.2, 80.0], ["M9", 579.2, 86.0], ["M9", 579.2, 114.0], ["M9", 579.2, 120.0], ["M9", 579.2, 126.0], ["M9", 579.2, 154.0], ["M9", 579.2, 160.0], ["M9", 579.2, 166.0], ["M9", 579.2, 194.0], ["M9", 579.2, 200.0], ["M9", 579.2, 206.0], ["M9", 579.2, 234.0], ["M9", 579.2, 240.0], ["M9", 579.2, 246.0],
]

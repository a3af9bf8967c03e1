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
# stands on three M9 straps of its rail (the column's centre and 6 um to either side) and feeds each of them at
# three points, 6 um apart. The VDD columns are centred at 39.2 um plus multiples of 40 um and the VSS columns
# at 19.2 um plus multiples of 40 um. The [power] block below is written by scripts/power_sources.py.
[power]
mode = "func"
sources.VDD = [
  ["M9", 33.2, 14.0], ["M9", 33.2, 20.0], ["M9", 33.2, 26.0], ["M9", 33.2, 54.0], ["M9", 33.2, 60.0], ["M9", 33.2, 66.0], ["M9", 33.2, 94.0], ["M9", 33.2, 100.0], ["M9", 33.2, 106.0], ["M9", 33.2, 134.0], ["M9", 33.2, 140.0], ["M9", 33.2, 146.0], ["M9", 33.2, 174.0], ["M9", 33.2, 180.0], ["M9", 33.2, 186.0], ["M9", 33.2, 214.0], ["M9", 33.2, 220.0], ["M9", 33.2, 226.0], ["M9", 33.2, 254.0], ["M9", 33.2, 260.0], ["M9", 33.2, 266.0], ["M9", 39.2, 14.0], ["M9", 39.2, 20.0], ["M9", 39.2, 26.0], ["M9", 39.2, 54.0], ["M9", 39.2, 60.0], ["M9", 39.2, 66.0], ["M9", 39.2, 94.0], ["M9", 39.2, 100.0], ["M9", 39.2, 106.0], ["M9", 39.2, 134.0], ["M9", 39.2, 140.0], ["M9", 39.2, 146.0], ["M9", 39.2, 174.0], ["M9", 39.2, 180.0], ["M9", 39.2, 186.0], ["M9", 39.2, 214.0], ["M9", 39.2, 220.0], ["M9", 39.2, 226.0], ["M9", 39.2, 254.0], ["M9", 39.2, 260.0], ["M9", 39.2, 266.0], ["M9", 45.2, 14.0], ["M9", 45.2, 20.0], ["M9", 45.2, 26.0], ["M9", 45.2, 54.0], ["M9", 45.2, 60.0], ["M9", 45.2, 66.0], ["M9", 45.2, 94.0], ["M9", 45.2, 100.0], ["M9", 45.2, 106.0], ["M9", 45.2, 134.0], ["M9", 45.2, 140.0], ["M9", 45.2, 146.0], ["M9", 45.2, 174.0], ["M9", 45.2, 180.0], ["M9", 45.2, 186.0], ["M9", 45.2, 214.0], ["M9", 45.2, 220.0], ["M9", 45.2, 226.0], ["M9", 45.2, 254.0], ["M9", 45.2, 260.0], ["M9", 45.2, 266.0],
  ["M9", 73.2, 14.0], ["M9", 73.2, 20.0], ["M9", 73.2, 26.0], ["M9", 73.2, 54.0], ["M9", 73.2, 60.0], ["M9", 73.2, 66.0], ["M9", 73.2, 94.0], ["M9", 73.2, 100.0], ["M9", 73.2, 106.0], ["M9", 73.2, 134.0], ["M9", 73.2, 140.0], ["M9", 73.2, 146.0], ["M9", 73.2, 174.0], ["M9", 73.2, 180.0], ["M9", 73.2, 186.0], ["M9", 73.2, 214.0], ["M9", 73.2, 220.0], ["M9", 73.2, 226.0], ["M9", 73.2, 254.0], ["M9", 73.2, 260.0], ["M9", 73.2, 266.0], ["M9", 79.2, 14.0], ["M9", 79.2, 20.0], ["M9", 79.2, 26.0], ["M9", 79.2, 54.0], ["M9", 79.2, 60.0], ["M9", 79.2, 66.0], ["M9", 79.2, 94.0], ["M9", 79.2, 100.0], ["M9", 79.2, 106.0], ["M9", 79.2, 134.0], ["M9", 79.2, 140.0], ["M9", 79.2, 146.0], ["M9", 79.2, 174.0], ["M9", 79.2, 180.0], ["M9", 79.2, 186.0], ["M9", 79.2, 214.0], ["M9", 79.2, 220.0], ["M9", 79.2, 226.0], ["M9", 79.2, 254.0], ["M9", 79.2, 260.0], ["M9", 79.2, 266.0], ["M9", 85.2, 14.0], ["M9", 85.2, 20.0], ["M9", 85.2, 26.0], ["M9", 85.2, 54.0], ["M9", 85.2, 60.0], ["M9", 85.2, 66.0], ["M9", 85.2, 94.0], ["M9", 85.2, 100.0], ["M9", 85.2, 106.0], ["M9", 85.2, 134.0], ["M9", 85.2, 140.0], ["M9", 85.2, 146.0], ["M9", 85.2, 174.0], ["M9", 85.2, 180.0], ["M9", 85.2, 186.0], ["M9", 85.2, 214.0], ["M9", 85.2, 220.0], ["M9", 85.2, 226.0], ["M9", 85.2, 254.0], ["M9", 85.2, 260.0], ["M9", 85.2, 266.0],
  ["M9", 113.2, 14.0], ["M9", 113.2, 20.0], ["M9", 113.2, 26.0], ["M9", 113.2, 54.0], ["M9", 113.2, 60.0], ["M9", 113.2, 66.0], ["M9", 113.2, 94.0], ["M9", 113.2, 100.0], ["M9", 113.2, 106.0], ["M9", 113.2, 134.0], ["M9", 113.2, 140.0], ["M9", 113.2, 146.0], ["M9", 113.2, 174.0], ["M9", 113.2, 180.0], ["M9", 113.2, 186.0], ["M9", 113.2, 214.0], ["M9", 113.2, 220.0], ["M9", 113.2, 226.0], ["M9", 113.2, 254.0], ["M9", 113.2, 260.0], ["M9", 113.2, 266.0], ["M9", 119.2, 14.0], ["M9", 119.2, 20.0], ["M9", 119.2, 26.0], ["M9", 119.2, 54.0], ["M9", 119.2, 60.0], ["M9", 119.2, 66.0], ["M9", 119.2, 94.0], ["M9", 119.2, 100.0], ["M9", 119.2, 106.0], ["M9", 119.2, 134.0], ["M9", 119.2, 140.0], ["M9", 119.2, 146.0], ["M9", 119.2, 174.0], ["M9", 119.2, 180.0], ["M9", 119.2, 186.0], ["M9", 119.2, 214.0], ["M9", 119.2, 220.0], ["M9", 119.2, 226.0], ["M9", 119.2, 254.0], ["M9", 119.2, 260.0], ["M9", 119.2, 266.0], ["M9", 125.2, 14.0], ["M9", 125.2, 20.0], ["M9", 125.2, 26.0], ["M9", 125.2, 54.0], ["M9", 125.2, 60.0], ["M9", 125.2, 66.0], ["M9", 125.2, 94.0], ["M9", 125.2, 100.0], ["M9", 125.2, 106.0], ["M9", 125.2, 134.0], ["M9", 125.2, 140.0], ["M9", 125.2, 146.0], ["M9", 125.2, 174.0], ["M9", 125.2, 180.0], ["M9", 125.2, 186.0], ["M9", 125.2, 214.0], ["M9", 125.2, 220.0], ["M9", 125.2, 226.0], ["M9", 125.2, 254.0], ["M9", 125.2, 260.0], ["M9", 125.2, 266.0],
  ["M9", 153.2, 14.0], ["M9", 153.2, 20.0], ["M9", 153.2, 26.0], ["M9", 153.2, 54.0], ["M9", 153.2, 60.0], ["M9", 153.2, 66.0], ["M9", 153.2, 94.0], ["M9", 153.2, 100.0], ["M9", 153.2, 106.0], ["M9", 153.2, 134.0], ["M9", 153.2, 140.0], ["M9", 153.2, 146.0], ["M9", 153.2, 174.0], ["M9", 153.2, 180.0], ["M9", 153.2, 186.0], ["M9", 153.2, 214.0], ["M9", 153.2, 220.0], ["M9", 153.2, 226.0], ["M9", 153.2, 254.0], ["M9", 153.2, 260.0], ["M9", 153.2, 266.0], ["M9", 159.2, 14.0], ["M9", 159.2, 20.0], ["M9", 159.2, 26.0], ["M9", 159.2, 54.0], ["M9", 159.2, 60.0], ["M9", 159.2, 66.0], ["M9", 159.2, 94.0], ["M9", 159.2, 100.0], ["M9", 159.2, 106.0], ["M9", 159.2, 134.0], ["M9", 159.2, 140.0], ["M9", 159.2, 146.0], ["M9", 159.2, 174.0], ["M9", 159.2, 180.0], ["M9", 159.2, 186.0], ["M9", 159.2, 214.0], ["M9", 159.2, 220.0], ["M9", 159.2, 226.0], ["M9", 159.2, 254.0], ["M9", 159.2, 260.0], ["M9", 159.2, 266.0], ["M9", 165.2, 14.0], ["M9", 165.2, 20.0], ["M9", 165.2, 26.0], ["M9", 165.2, 54.0], ["M9", 165.2, 60.0], ["M9", 165.2, 66.0], ["M9", 165.2, 94.0], ["M9", 165.2, 100.0], ["M9", 165.2, 106.0], ["M9", 165.2, 134.0], ["M9", 165.2, 140.0], ["M9", 165.2, 146.0], ["M9", 165.2, 174.0], ["M9", 165.2, 180.0], ["M9", 165.2, 186.0], ["M9", 165.2, 214.0], ["M9", 165.2, 220.0], ["M9", 165.2, 226.0], ["M9", 165.2, 254.0], ["M9", 165.2, 260.0], ["M9", 165.2, 266.0],
  ["M9", 193.2, 14.0], ["M9", 193.2, 20.0], ["M9", 193.2, 26.0], ["M9", 193.2, 54.0], ["M9", 193.2, 60.0], ["M9", 193.2, 66.0], ["M9", 193.2, 94.0], ["M9", 193.2, 100.0], ["M9", 193.2, 106.0], ["M9", 193.2, 134.0], ["M9", 193.2, 140.0], ["M9", 193.2, 146.0], ["M9", 193.2, 174.0], ["M9", 193.2, 180.0], ["M9", 193.2, 186.0], ["M9", 193.2, 214.0], ["M9", 193.2, 220.0], ["M9", 193.2, 226.0], ["M9", 193.2, 254.0], ["M9", 193.2, 260.0], ["M9", 193.2, 266.0], ["M9", 199.2, 14.0], ["M9", 199.2, 20.0], ["M9", 199.2, 26.0], ["M9", 199.2, 54.0], ["M9", 199.2, 60.0], ["M9", 199.2, 66.0], ["M9", 199.2, 94.0], ["M9", 199.2, 100.0], ["M9", 199.2, 106.0], ["M9", 199.2, 134.0], ["M9", 199.2, 140.0], ["M9", 199.2, 146.0], ["M9", 199.2, 174.0], ["M9", 199.2, 180.0], ["M9", 199.2, 186.0], ["M9", 199.2, 214.0], ["M9", 199.2, 220.0], ["M9", 199.2, 226.0], ["M9", 199.2, 254.0], ["M9", 199.2, 260.0], ["M9", 199.2, 266.0], ["M9", 205.2, 14.0], ["M9", 205.2, 20.0], ["M9", 205.2, 26.0], ["M9", 205.2, 54.0], ["M9", 205.2, 60.0], ["M9", 205.2, 66.0], ["M9", 205.2, 94.0], ["M9", 205.2, 100.0], ["M9", 205.2, 106.0], ["M9", 205.2, 134.0], ["M9", 205.2, 140.0], ["M9", 205.2, 146.0], ["M9", 205.2, 174.0], ["M9", 205.2, 180.0], ["M9", 205.2, 186.0], ["M9", 205.2, 214.0], ["M9", 205.2, 220.0], ["M9", 205.2, 226.0], ["M9", 205.2, 254.0], ["M9", 205.2, 260.0], ["M9", 205.2, 266.0],
  ["M9", 233.2, 14.0], ["M9", 233.2, 20.0], ["M9", 233.2, 26.0], ["M9", 233.2, 54.0], ["M9", 233.2, 60.0], ["M9", 233.2, 66.0], ["M9", 233.2, 94.0], ["M9", 233.2, 100.0], ["M9", 233.2, 106.0], ["M9", 233.2, 134.0], ["M9", 233.2, 140.0], ["M9", 233.2, 146.0], ["M9", 233.2, 174.0], ["M9", 233.2, 180.0], ["M9", 233.2, 186.0], ["M9", 233.2, 214.0], ["M9", 233.2, 220.0], ["M9", 233.2, 226.0], ["M9", 233.2, 254.0], ["M9", 233.2, 260.0], ["M9", 233.2, 266.0], ["M9", 239.2, 14.0], ["M9", 239.2, 20.0], ["M9", 239.2, 26.0], ["M9", 239.2, 54.0], ["M9", 239.2, 60.0], ["M9", 239.2, 66.0], ["M9", 239.2, 94.0], ["M9", 239.2, 100.0], ["M9", 239.2, 106.0], ["M9", 239.2, 134.0], ["M9", 239.2, 140.0], ["M9", 239.2, 146.0], ["M9", 239.2, 174.0], ["M9", 239.2, 180.0], ["M9", 239.2, 186.0], ["M9", 239.2, 214.0], ["M9", 239.2, 220.0], ["M9", 239.2, 226.0], ["M9", 239.2, 254.0], ["M9", 239.2, 260.0], ["M9", 239.2, 266.0], ["M9", 245.2, 14.0], ["M9", 245.2, 20.0], ["M9", 245.2, 26.0], ["M9", 245.2, 54.0], ["M9", 245.2, 60.0], ["M9", 245.2, 66.0], ["M9", 245.2, 94.0], ["M9", 245.2, 100.0], ["M9", 245.2, 106.0], ["M9", 245.2, 134.0], ["M9", 245.2, 140.0], ["M9", 245.2, 146.0], ["M9", 245.2, 174.0], ["M9", 245.2, 180.0], ["M9", 245.2, 186.0], ["M9", 245.2, 214.0], ["M9", 245.2, 220.0], ["M9", 245.2, 226.0], ["M9", 245.2, 254.0], ["M9", 245.2, 260.0], ["M9", 245.2, 266.0],
  ["M9", 273.2, 14.0], ["M9", 273.2, 20.0], ["M9", 273.2, 26.0], ["M9", 273.2, 54.0], ["M9", 273.2, 60.0], ["M9", 273.2, 66.0], ["M9", 273.2, 94.0], ["M9", 273.2, 100.0], ["M9", 273.2, 106.0], ["M9", 273.2, 134.0], ["M9", 273.2, 140.0], ["M9", 273.2, 146.0], ["M9", 273.2, 174.0], ["M9", 273.2, 180.0], ["M9", 273.2, 186.0], ["M9", 273.2, 214.0], ["M9", 273.2, 220.0], ["M9", 273.2, 226.0], ["M9", 273.2, 254.0], ["M9", 273.2, 260.0], ["M9", 273.2, 266.0], ["M9", 279.2, 14.0], ["M9", 279.2, 20.0], ["M9", 279.2, 26.0], ["M9", 279.2, 54.0], ["M9", 279.2, 60.0], ["M9", 279.2, 66.0], ["M9", 279.2, 94.0], ["M9", 279.2, 100.0], ["M9", 279.2, 106.0], ["M9", 279.2, 134.0], ["M9", 279.2, 140.0], ["M9", 279.2, 146.0], ["M9", 279.2, 174.0], ["M9", 279.2, 180.0], ["M9", 279.2, 186.0], ["M9", 279.2, 214.0], ["M9", 279.2, 220.0], ["M9", 279.2, 226.0], ["M9", 279.2, 254.0], ["M9", 279.2, 260.0], ["M9", 279.2, 266.0], ["M9", 285.2, 14.0], ["M9", 285.2, 20.0], ["M9", 285.2, 26.0], ["M9", 285.2, 54.0], ["M9", 285.2, 60.0], ["M9", 285.2, 66.0], ["M9", 285.2, 94.0], ["M9", 285.2, 100.0], ["M9", 285.2, 106.0], ["M9", 285.2, 134.0], ["M9", 285.2, 140.0], ["M9", 285.2, 146.0], ["M9", 285.2, 174.0], ["M9", 285.2, 180.0], ["M9", 285.2, 186.0], ["M9", 285.2, 214.0], ["M9", 285.2, 220.0], ["M9", 285.2, 226.0], ["M9", 285.2, 254.0], ["M9", 285.2, 260.0], ["M9", 285.2, 266.0],
  ["M9", 313.2, 14.0], ["M9", 313.2, 20.0], ["M9", 313.2, 26.0], ["M9", 313.2, 54.0], ["M9", 313.2, 60.0], ["M9", 313.2, 66.0], ["M9", 313.2, 94.0], ["M9", 313.2, 100.0], ["M9", 313.2, 106.0], ["M9", 313.2, 134.0], ["M9", 313.2, 140.0], ["M9", 313.2, 146.0], ["M9", 313.2, 174.0], ["M9", 313.2, 180.0], ["M9", 313.2, 186.0], ["M9", 313.2, 214.0], ["M9", 313.2, 220.0], ["M9", 313.2, 226.0], ["M9", 313.2, 254.0], ["M9", 313.2, 260.0], ["M9", 313.2, 266.0], ["M9", 319.2, 14.0], ["M9", 319.2, 20.0], ["M9", 319.2, 26.0], ["M9", 319.2, 54.0], ["M9", 319.2, 60.0], ["M9", 319.2, 66.0], ["M9", 319.2, 94.0], ["M9", 319.2, 100.0], ["M9", 319.2, 106.0], ["M9", 319.2, 134.0], ["M9", 319.2, 140.0], ["M9", 319.2, 146.0], ["M9", 319.2, 174.0], ["M9", 319.2, 180.0], ["M9", 319.2, 186.0], ["M9", 319.2, 214.0], ["M9", 319.2, 220.0], ["M9", 319.2, 226.0], ["M9", 319.2, 254.0], ["M9", 319.2, 260.0], ["M9", 319.2, 266.0], ["M9", 325.2, 14.0], ["M9", 325.2, 20.0], ["M9", 325.2, 26.0], ["M9", 325.2, 54.0], ["M9", 325.2, 60.0], ["M9", 325.2, 66.0], ["M9", 325.2, 94.0], ["M9", 325.2, 100.0], ["M9", 325.2, 106.0], ["M9", 325.2, 134.0], ["M9", 325.2, 140.0], ["M9", 325.2, 146.0], ["M9", 325.2, 174.0], ["M9", 325.2, 180.0], ["M9", 325.2, 186.0], ["M9", 325.2, 214.0], ["M9", 325.2, 220.0], ["M9", 325.2, 226.0], ["M9", 325.2, 254.0], ["M9", 325.2, 260.0], ["M9", 325.2, 266.0],
  ["M9", 353.2, 14.0], ["M9", 353.2, 20.0], ["M9", 353.2, 26.0], ["M9", 353.2, 54.0], ["M9", 353.2, 60.0], ["M9", 353.2, 66.0], ["M9", 353.2, 94.0], ["M9", 353.2, 100.0], ["M9", 353.2, 106.0], ["M9", 353.2, 134.0], ["M9", 353.2, 140.0], ["M9", 353.2, 146.0], ["M9", 353.2, 174.0], ["M9", 353.2, 180.0], ["M9", 353.2, 186.0], ["M9", 353.2, 214.0], ["M9", 353.2, 220.0], ["M9", 353.2, 226.0], ["M9", 353.2, 254.0], ["M9", 353.2, 260.0], ["M9", 353.2, 266.0], ["M9", 359.2, 14.0], ["M9", 359.2, 20.0], ["M9", 359.2, 26.0], ["M9", 359.2, 54.0], ["M9", 359.2, 60.0], ["M9", 359.2, 66.0], ["M9", 359.2, 94.0], ["M9", 359.2, 100.0], ["M9", 359.2, 106.0], ["M9", 359.2, 134.0], ["M9", 359.2, 140.0], ["M9", 359.2, 146.0], ["M9", 359.2, 174.0], ["M9", 359.2, 180.0], ["M9", 359.2, 186.0], ["M9", 359.2, 214.0], ["M9", 359.2, 220.0], ["M9", 359.2, 226.0], ["M9", 359.2, 254.0], ["M9", 359.2, 260.0], ["M9", 359.2, 266.0], ["M9", 365.2, 14.0], ["M9", 365.2, 20.0], ["M9", 365.2, 26.0], ["M9", 365.2, 54.0], ["M9", 365.2, 60.0], ["M9", 365.2, 66.0], ["M9", 365.2, 94.0], ["M9", 365.2, 100.0], ["M9", 365.2, 106.0], ["M9", 365.2, 134.0], ["M9", 365.2, 140.0], ["M9", 365.2, 146.0], ["M9", 365.2, 174.0], ["M9", 365.2, 180.0], ["M9", 365.2, 186.0], ["M9", 365.2, 214.0], ["M9", 365.2, 220.0], ["M9", 365.2, 226.0], ["M9", 365.2, 254.0], ["M9", 365.2, 260.0], ["M9", 365.2, 266.0],
  ["M9", 393.2, 14.0], ["M9", 393.2, 20.0], ["M9", 393.2, 26.0], ["M9", 393.2, 54.0], ["M9", 393.2, 60.0], ["M9", 393.2, 66.0], ["M9", 393.2, 94.0], ["M9", 393.2, 100.0], ["M9", 393.2, 106.0], ["M9", 393.2, 134.0], ["M9", 393.2, 140.0], ["M9", 393.2, 146.0], ["M9", 393.2, 174.0], ["M9", 393.2, 180.0], ["M9", 393.2, 186.0], ["M9", 393.2, 214.0], ["M9", 393.2, 220.0], ["M9", 393.2, 226.0], ["M9", 393.2, 254.0], ["M9", 393.2, 260.0], ["M9", 393.2, 266.0], ["M9", 399.2, 14.0], ["M9", 399.2, 20.0], ["M9", 399.2, 26.0], ["M9", 399.2, 54.0], ["M9", 399.2, 60.0], ["M9", 399.2, 66.0], ["M9", 399.2, 94.0], ["M9", 399.2, 100.0], ["M9", 399.2, 106.0], ["M9", 399.2, 134.0], ["M9", 399.2, 140.0], ["M9", 399.2, 146.0], ["M9", 399.2, 174.0], ["M9", 399.2, 180.0], ["M9", 399.2, 186.0], ["M9", 399.2, 214.0], ["M9", 399.2, 220.0], ["M9", 399.2, 226.0], ["M9", 399.2, 254.0], ["M9", 399.2, 260.0], ["M9", 399.2, 266.0], ["M9", 405.2, 14.0], ["M9", 405.2, 20.0], ["M9", 405.2, 26.0], ["M9", 405.2, 54.0], ["M9", 405.2, 60.0], ["M9", 405.2, 66.0], ["M9", 405.2, 94.0], ["M9", 405.2, 100.0], ["M9", 405.2, 106.0], ["M9", 405.2, 134.0], ["M9", 405.2, 140.0], ["M9", 405.2, 146.0], ["M9", 405.2, 174.0], ["M9", 405.2, 180.0], ["M9", 405.2, 186.0], ["M9", 405.2, 214.0], ["M9", 405.2, 220.0], ["M9", 405.2, 226.0], ["M9", 405.2, 254.0], ["M9", 405.2, 260.0], ["M9", 405.2, 266.0],
  ["M9", 433.2, 14.0], ["M9", 433.2, 20.0], ["M9", 433.2, 26.0], ["M9", 433.2, 54.0], ["M9", 433.2, 60.0], ["M9", 433.2, 66.0], ["M9", 433.2, 94.0], ["M9", 433.2, 100.0], ["M9", 433.2, 106.0], ["M9", 433.2, 134.0], ["M9", 433.2, 140.0], ["M9", 433.2, 146.0], ["M9", 433.2, 174.0], ["M9", 433.2, 180.0], ["M9", 433.2, 186.0], ["M9", 433.2, 214.0], ["M9", 433.2, 220.0], ["M9", 433.2, 226.0], ["M9", 433.2, 254.0], ["M9", 433.2, 260.0], ["M9", 433.2, 266.0], ["M9", 439.2, 14.0], ["M9", 439.2, 20.0], ["M9", 439.2, 26.0], ["M9", 439.2, 54.0], ["M9", 439.2, 60.0], ["M9", 439.2, 66.0], ["M9", 439.2, 94.0], ["M9", 439.2, 100.0], ["M9", 439.2, 106.0], ["M9", 439.2, 134.0], ["M9", 439.2, 140.0], ["M9", 439.2, 146.0], ["M9", 439.2, 174.0], ["M9", 439.2, 180.0], ["M9", 439.2, 186.0], ["M9", 439.2, 214.0], ["M9", 439.2, 220.0], ["M9", 439.2, 226.0], ["M9", 439.2, 254.0], ["M9", 439.2, 260.0], ["M9", 439.2, 266.0], ["M9", 445.2, 14.0], ["M9", 445.2, 20.0], ["M9", 445.2, 26.0], ["M9", 445.2, 54.0], ["M9", 445.2, 60.0], ["M9", 445.2, 66.0], ["M9", 445.2, 94.0], ["M9", 445.2, 100.0], ["M9", 445.2, 106.0], ["M9", 445.2, 134.0], ["M9", 445.2, 140.0], ["M9", 445.2, 146.0], ["M9", 445.2, 174.0], ["M9", 445.2, 180.0], ["M9", 445.2, 186.0], ["M9", 445.2, 214.0], ["M9", 445.2, 220.0], ["M9", 445.2, 226.0], ["M9", 445.2, 254.0], ["M9", 445.2, 260.0], ["M9", 445.2, 266.0],
  ["M9", 473.2, 14.0], ["M9", 473.2, 20.0], ["M9", 473.2, 26.0], ["M9", 473.2, 54.0], ["M9", 473.2, 60.0], ["M9", 473.2, 66.0], ["M9", 473.2, 94.0], ["M9", 473.2, 100.0], ["M9", 473.2, 106.0], ["M9", 473.2, 134.0], ["M9", 473.2, 140.0], ["M9", 473.2, 146.0], ["M9", 473.2, 174.0], ["M9", 473.2, 180.0], ["M9", 473.2, 186.0], ["M9", 473.2, 214.0], ["M9", 473.2, 220.0], ["M9", 473.2, 226.0], ["M9", 473.2, 254.0], ["M9", 473.2, 260.0], ["M9", 473.2, 266.0], ["M9", 479.2, 14.0], ["M9", 479.2, 20.0], ["M9", 479.2, 26.0], ["M9", 479.2, 54.0], ["M9", 479.2, 60.0], ["M9", 479.2, 66.0], ["M9", 479.2, 94.0], ["M9", 479.2, 100.0], ["M9", 479.2, 106.0], ["M9", 479.2, 134.0], ["M9", 479.2, 140.0], ["M9", 479.2, 146.0], ["M9", 479.2, 174.0], ["M9", 479.2, 180.0], ["M9", 479.2, 186.0], ["M9", 479.2, 214.0], ["M9", 479.2, 220.0], ["M9", 479.2, 226.0], ["M9", 479.2, 254.0], ["M9", 479.2, 260.0], ["M9", 479.2, 266.0], ["M9", 485.2, 14.0], ["M9", 485.2, 20.0], ["M9", 485.2, 26.0], ["M9", 485.2, 54.0], ["M9", 485.2, 60.0], ["M9", 485.2, 66.0], ["M9", 485.2, 94.0], ["M9", 485.2, 100.0], ["M9", 485.2, 106.0], ["M9", 485.2, 134.0], ["M9", 485.2, 140.0], ["M9", 485.2, 146.0], ["M9", 485.2, 174.0], ["M9", 485.2, 180.0], ["M9", 485.2, 186.0], ["M9", 485.2, 214.0], ["M9", 485.2, 220.0], ["M9", 485.2, 226.0], ["M9", 485.2, 254.0], ["M9", 485.2, 260.0], ["M9", 485.2, 266.0],
  ["M9", 513.2, 14.0], ["M9", 513.2, 20.0], ["M9", 513.2, 26.0], ["M9", 513.2, 54.0], ["M9", 513.2, 60.0], ["M9", 513.2, 66.0], ["M9", 513.2, 94.0], ["M9", 513.2, 100.0], ["M9", 513.2, 106.0], ["M9", 513.2, 134.0], ["M9", 513.2, 140.0], ["M9", 513.2, 146.0], ["M9", 513.2, 174.0], ["M9", 513.2, 180.0], ["M9", 513.2, 186.0], ["M9", 513.2, 214.0], ["M9", 513.2, 220.0], ["M9", 513.2, 226.0], ["M9", 513.2, 254.0], ["M9", 513.2, 260.0], ["M9", 513.2, 266.0], ["M9", 519.2, 14.0], ["M9", 519.2, 20.0], ["M9", 519.2, 26.0], ["M9", 519.2, 54.0], ["M9", 519.2, 60.0], ["M9", 519.2, 66.0], ["M9", 519.2, 94.0], ["M9", 519.2, 100.0], ["M9", 519.2, 106.0], ["M9", 519.2, 134.0], ["M9", 519.2, 140.0], ["M9", 519.2, 146.0], ["M9", 519.2, 174.0], ["M9", 519.2, 180.0], ["M9", 519.2, 186.0], ["M9", 519.2, 214.0], ["M9", 519.2, 220.0], ["M9", 519.2, 226.0], ["M9", 519.2, 254.0], ["M9", 519.2, 260.0], ["M9", 519.2, 266.0], ["M9", 525.2, 14.0], ["M9", 525.2, 20.0], ["M9", 525.2, 26.0], ["M9", 525.2, 54.0], ["M9", 525.2, 60.0], ["M9", 525.2, 66.0], ["M9", 525.2, 94.0], ["M9", 525.2, 100.0], ["M9", 525.2, 106.0], ["M9", 525.2, 134.0], ["M9", 525.2, 140.0], ["M9", 525.2, 146.0], ["M9", 525.2, 174.0], ["M9", 525.2, 180.0], ["M9", 525.2, 186.0], ["M9", 525.2, 214.0], ["M9", 525.2, 220.0], ["M9", 525.2, 226.0], ["M9", 525.2, 254.0], ["M9", 525.2, 260.0], ["M9", 525.2, 266.0],
  ["M9", 553.2, 14.0], ["M9", 553.2, 20.0], ["M9", 553.2, 26.0], ["M9", 553.2, 54.0], ["M9", 553.2, 60.0], ["M9", 553.2, 66.0], ["M9", 553.2, 94.0], ["M9", 553.2, 100.0], ["M9", 553.2, 106.0], ["M9", 553.2, 134.0], ["M9", 553.2, 140.0], ["M9", 553.2, 146.0], ["M9", 553.2, 174.0], ["M9", 553.2, 180.0], ["M9", 553.2, 186.0], ["M9", 553.2, 214.0], ["M9", 553.2, 220.0], ["M9", 553.2, 226.0], ["M9", 553.2, 254.0], ["M9", 553.2, 260.0], ["M9", 553.2, 266.0], ["M9", 559.2, 14.0], ["M9", 559.2, 20.0], ["M9", 559.2, 26.0], ["M9", 559.2, 54.0], ["M9", 559.2, 60.0], ["M9", 559.2, 66.0], ["M9", 559.2, 94.0], ["M9", 559.2, 100.0], ["M9", 559.2, 106.0], ["M9", 559.2, 134.0], ["M9", 559.2, 140.0], ["M9", 559.2, 146.0], ["M9", 559.2, 174.0], ["M9", 559.2, 180.0], ["M9", 559.2, 186.0], ["M9", 559.2, 214.0], ["M9", 559.2, 220.0], ["M9", 559.2, 226.0], ["M9", 559.2, 254.0], ["M9", 559.2, 260.0], ["M9", 559.2, 266.0], ["M9", 565.2, 14.0], ["M9", 565.2, 20.0], ["M9", 565.2, 26.0], ["M9", 565.2, 54.0], ["M9", 565.2, 60.0], ["M9", 565.2, 66.0], ["M9", 565.2, 94.0], ["M9", 565.2, 100.0], ["M9", 565.2, 106.0], ["M9", 565.2, 134.0], ["M9", 565.2, 140.0], ["M9", 565.2, 146.0], ["M9", 565.2, 174.0], ["M9", 565.2, 180.0], ["M9", 565.2, 186.0], ["M9", 565.2, 214.0], ["M9", 565.2, 220.0], ["M9", 565.2, 226.0], ["M9", 565.2, 254.0], ["M9", 565.2, 260.0], ["M9", 565.2, 266.0],
]
sources.VSS = [
  ["M9", 13.2, 34.0], ["M9", 13.2, 40.0], ["M9", 13.2, 46.0], ["M9", 13.2, 74.0], ["M9", 13.2, 80.0], ["M9", 13.2, 86.0], ["M9", 13.2, 114.0], ["M9", 13.2, 120.0], ["M9", 13.2, 126.0], ["M9", 13.2, 154.0], ["M9", 13.2, 160.0], ["M9", 13.2, 166.0], ["M9", 13.2, 194.0], ["M9", 13.2, 200.0], ["M9", 13.2, 206.0], ["M9", 13.2, 234.0], ["M9", 13.2, 240.0], ["M9", 13.2, 246.0], ["M9", 19.2, 34.0], ["M9", 19.2, 40.0], ["M9", 19.2, 46.0], ["M9", 19.2, 74.0], ["M9", 19.2, 80.0], ["M9", 19.2, 86.0], ["M9", 19.2, 114.0], ["M9", 19.2, 120.0], ["M9", 19.2, 126.0], ["M9", 19.2, 154.0], ["M9", 19.2, 160.0], ["M9", 19.2, 166.0], ["M9", 19.2, 194.0], ["M9", 19.2, 200.0], ["M9", 19.2, 206.0], ["M9", 19.2, 234.0], ["M9", 19.2, 240.0], ["M9", 19.2, 246.0], ["M9", 25.2, 34.0], ["M9", 25.2, 40.0], ["M9", 25.2, 46.0], ["M9", 25.2, 74.0], ["M9", 25.2, 80.0], ["M9", 25.2, 86.0], ["M9", 25.2, 114.0], ["M9", 25.2, 120.0], ["M9", 25.2, 126.0], ["M9", 25.2, 154.0], ["M9", 25.2, 160.0], ["M9", 25.2, 166.0], ["M9", 25.2, 194.0], ["M9", 25.2, 200.0], ["M9", 25.2, 206.0], ["M9", 25.2, 234.0], ["M9", 25.2, 240.0], ["M9", 25.2, 246.0],
  ["M9", 53.2, 34.0], ["M9", 53.2, 40.0], ["M9", 53.2, 46.0], ["M9", 53.2, 74.0], ["M9", 53.2, 80.0], ["M9", 53.2, 86.0], ["M9", 53.2, 114.0], ["M9", 53.2, 120.0], ["M9", 53.2, 126.0], ["M9", 53.2, 154.0], ["M9", 53.2, 160.0], ["M9", 53.2, 166.0], ["M9", 53.2, 194.0], ["M9", 53.2, 200.0], ["M9", 53.2, 206.0], ["M9", 53.2, 234.0], ["M9", 53.2, 240.0], ["M9", 53.2, 246.0], ["M9", 59.2, 34.0], ["M9", 59.2, 40.0], ["M9", 59.2, 46.0], ["M9", 59.2, 74.0], ["M9", 59.2, 80.0], ["M9", 59.2, 86.0], ["M9", 59.2, 114.0], ["M9", 59.2, 120.0], ["M9", 59.2, 126.0], ["M9", 59.2, 154.0], ["M9", 59.2, 160.0], ["M9", 59.2, 166.0], ["M9", 59.2, 194.0], ["M9", 59.2, 200.0], ["M9", 59.2, 206.0], ["M9", 59.2, 234.0], ["M9", 59.2, 240.0], ["M9", 59.2, 246.0], ["M9", 65.2, 34.0], ["M9", 65.2, 40.0], ["M9", 65.2, 46.0], ["M9", 65.2, 74.0], ["M9", 65.2, 80.0], ["M9", 65.2, 86.0], ["M9", 65.2, 114.0], ["M9", 65.2, 120.0], ["M9", 65.2, 126.0], ["M9", 65.2, 154.0], ["M9", 65.2, 160.0], ["M9", 65.2, 166.0], ["M9", 65.2, 194.0], ["M9", 65.2, 200.0], ["M9", 65.2, 206.0], ["M9", 65.2, 234.0], ["M9", 65.2, 240.0], ["M9", 65.2, 246.0],
  ["M9", 93.2, 34.0], ["M9", 93.2, 40.0], ["M9", 93.2, 46.0], ["M9", 93.2, 74.0], ["M9", 93.2, 80.0], ["M9", 93.2, 86.0], ["M9", 93.2, 114.0], ["M9", 93.2, 120.0], ["M9", 93.2, 126.0], ["M9", 93.2, 154.0], ["M9", 93.2, 160.0], ["M9", 93.2, 166.0], ["M9", 93.2, 194.0], ["M9", 93.2, 200.0], ["M9", 93.2, 206.0], ["M9", 93.2, 234.0], ["M9", 93.2, 240.0], ["M9", 93.2, 246.0], ["M9", 99.2, 34.0], ["M9", 99.2, 40.0], ["M9", 99.2, 46.0], ["M9", 99.2, 74.0], ["M9", 99.2, 80.0], ["M9", 99.2, 86.0], ["M9", 99.2, 114.0], ["M9", 99.2, 120.0], ["M9", 99.2, 126.0], ["M9", 99.2, 154.0], ["M9", 99.2, 160.0], ["M9", 99.2, 166.0], ["M9", 99.2, 194.0], ["M9", 99.2, 200.0], ["M9", 99.2, 206.0], ["M9", 99.2, 234.0], ["M9", 99.2, 240.0], ["M9", 99.2, 246.0], ["M9", 105.2, 34.0], ["M9", 105.2, 40.0], ["M9", 105.2, 46.0], ["M9", 105.2, 74.0], ["M9", 105.2, 80.0], ["M9", 105.2, 86.0], ["M9", 105.2, 114.0], ["M9", 105.2, 120.0], ["M9", 105.2, 126.0], ["M9", 105.2, 154.0], ["M9", 105.2, 160.0], ["M9", 105.2, 166.0], ["M9", 105.2, 194.0], ["M9", 105.2, 200.0], ["M9", 105.2, 206.0], ["M9", 105.2, 234.0], ["M9", 105.2, 240.0], ["M9", 105.2, 246.0],
  ["M9", 133.2, 34.0], ["M9", 133.2, 40.0], ["M9", 133.2, 46.0], ["M9", 133.2, 74.0], ["M9", 133.2, 80.0], ["M9", 133.2, 86.0], ["M9", 133.2, 114.0], ["M9", 133.2, 120.0], ["M9", 133.2, 126.0], ["M9", 133.2, 154.0], ["M9", 133.2, 160.0], ["M9", 133.2, 166.0], ["M9", 133.2, 194.0], ["M9", 133.2, 200.0], ["M9", 133.2, 206.0], ["M9", 133.2, 234.0], ["M9", 133.2, 240.0], ["M9", 133.2, 246.0], ["M9", 139.2, 34.0], ["M9", 139.2, 40.0], ["M9", 139.2, 46.0], ["M9", 139.2, 74.0], ["M9", 139.2, 80.0], ["M9", 139.2, 86.0], ["M9", 139.2, 114.0], ["M9", 139.2, 120.0], ["M9", 139.2, 126.0], ["M9", 139.2, 154.0], ["M9", 139.2, 160.0], ["M9", 139.2, 166.0], ["M9", 139.2, 194.0], ["M9", 139.2, 200.0], ["M9", 139.2, 206.0], ["M9", 139.2, 234.0], ["M9", 139.2, 240.0], ["M9", 139.2, 246.0], ["M9", 145.2, 34.0], ["M9", 145.2, 40.0], ["M9", 145.2, 46.0], ["M9", 145.2, 74.0], ["M9", 145.2, 80.0], ["M9", 145.2, 86.0], ["M9", 145.2, 114.0], ["M9", 145.2, 120.0], ["M9", 145.2, 126.0], ["M9", 145.2, 154.0], ["M9", 145.2, 160.0], ["M9", 145.2, 166.0], ["M9", 145.2, 194.0], ["M9", 145.2, 200.0], ["M9", 145.2, 206.0], ["M9", 145.2, 234.0], ["M9", 145.2, 240.0], ["M9", 145.2, 246.0],
  ["M9", 173.2, 34.0], ["M9", 173.2, 40.0], ["M9", 173.2, 46.0], ["M9", 173.2, 74.0], ["M9", 173.2, 80.0], ["M9", 173.2, 86.0], ["M9", 173.2, 114.0], ["M9", 173.2, 120.0], ["M9", 173.2, 126.0], ["M9", 173.2, 154.0], ["M9", 173.2, 160.0], ["M9", 173.2, 166.0], ["M9", 173.2, 194.0], ["M9", 173.2, 200.0], ["M9", 173.2, 206.0], ["M9", 173.2, 234.0], ["M9", 173.2, 240.0], ["M9", 173.2, 246.0], ["M9", 179.2, 34.0], ["M9", 179.2, 40.0], ["M9", 179.2, 46.0], ["M9", 179.2, 74.0], ["M9", 179.2, 80.0], ["M9", 179.2, 86.0], ["M9", 179.2, 114.0], ["M9", 179.2, 120.0], ["M9", 179.2, 126.0], ["M9", 179.2, 154.0], ["M9", 179.2, 160.0], ["M9", 179.2, 166.0], ["M9", 179.2, 194.0], ["M9", 179.2, 200.0], ["M9", 179.2, 206.0], ["M9", 179.2, 234.0], ["M9", 179.2, 240.0], ["M9", 179.2, 246.0], ["M9", 185.2, 34.0], ["M9", 185.2, 40.0], ["M9", 185.2, 46.0], ["M9", 185.2, 74.0], ["M9", 185.2, 80.0], ["M9", 185.2, 86.0], ["M9", 185.2, 114.0], ["M9", 185.2, 120.0], ["M9", 185.2, 126.0], ["M9", 185.2, 154.0], ["M9", 185.2, 160.0], ["M9", 185.2, 166.0], ["M9", 185.2, 194.0], ["M9", 185.2, 200.0], ["M9", 185.2, 206.0], ["M9", 185.2, 234.0], ["M9", 185.2, 240.0], ["M9", 185.2, 246.0],
  ["M9", 213.2, 34.0], ["M9", 213.2, 40.0], ["M9", 213.2, 46.0], ["M9", 213.2, 74.0], ["M9", 213.2, 80.0], ["M9", 213.2, 86.0], ["M9", 213.2, 114.0], ["M9", 213.2, 120.0], ["M9", 213.2, 126.0], ["M9", 213.2, 154.0], ["M9", 213.2, 160.0], ["M9", 213.2, 166.0], ["M9", 213.2, 194.0], ["M9", 213.2, 200.0], ["M9", 213.2, 206.0], ["M9", 213.2, 234.0], ["M9", 213.2, 240.0], ["M9", 213.2, 246.0], ["M9", 219.2, 34.0], ["M9", 219.2, 40.0], ["M9", 219.2, 46.0], ["M9", 219.2, 74.0], ["M9", 219.2, 80.0], ["M9", 219.2, 86.0], ["M9", 219.2, 114.0], ["M9", 219.2, 120.0], ["M9", 219.2, 126.0], ["M9", 219.2, 154.0], ["M9", 219.2, 160.0], ["M9", 219.2, 166.0], ["M9", 219.2, 194.0], ["M9", 219.2, 200.0], ["M9", 219.2, 206.0], ["M9", 219.2, 234.0], ["M9", 219.2, 240.0], ["M9", 219.2, 246.0], ["M9", 225.2, 34.0], ["M9", 225.2, 40.0], ["M9", 225.2, 46.0], ["M9", 225.2, 74.0], ["M9", 225.2, 80.0], ["M9", 225.2, 86.0], ["M9", 225.2, 114.0], ["M9", 225.2, 120.0], ["M9", 225.2, 126.0], ["M9", 225.2, 154.0], ["M9", 225.2, 160.0], ["M9", 225.2, 166.0], ["M9", 225.2, 194.0], ["M9", 225.2, 200.0], ["M9", 225.2, 206.0], ["M9", 225.2, 234.0], ["M9", 225.2, 240.0], ["M9", 225.2, 246.0],
  ["M9", 253.2, 34.0], ["M9", 253.2, 40.0], ["M9", 253.2, 46.0], ["M9", 253.2, 74.0], ["M9", 253.2, 80.0], ["M9", 253.2, 86.0], ["M9", 253.2, 114.0], ["M9", 253.2, 120.0], ["M9", 253.2, 126.0], ["M9", 253.2, 154.0], ["M9", 253.2, 160.0], ["M9", 253.2, 166.0], ["M9", 253.2, 194.0], ["M9", 253.2, 200.0], ["M9", 253.2, 206.0], ["M9", 253.2, 234.0], ["M9", 253.2, 240.0], ["M9", 253.2, 246.0], ["M9", 259.2, 34.0], ["M9", 259.2, 40.0], ["M9", 259.2, 46.0], ["M9", 259.2, 74.0], ["M9", 259.2, 80.0], ["M9", 259.2, 86.0], ["M9", 259.2, 114.0], ["M9", 259.2, 120.0], ["M9", 259.2, 126.0], ["M9", 259.2, 154.0], ["M9", 259.2, 160.0], ["M9", 259.2, 166.0], ["M9", 259.2, 194.0], ["M9", 259.2, 200.0], ["M9", 259.2, 206.0], ["M9", 259.2, 234.0], ["M9", 259.2, 240.0], ["M9", 259.2, 246.0], ["M9", 265.2, 34.0], ["M9", 265.2, 40.0], ["M9", 265.2, 46.0], ["M9", 265.2, 74.0], ["M9", 265.2, 80.0], ["M9", 265.2, 86.0], ["M9", 265.2, 114.0], ["M9", 265.2, 120.0], ["M9", 265.2, 126.0], ["M9", 265.2, 154.0], ["M9", 265.2, 160.0], ["M9", 265.2, 166.0], ["M9", 265.2, 194.0], ["M9", 265.2, 200.0], ["M9", 265.2, 206.0], ["M9", 265.2, 234.0], ["M9", 265.2, 240.0], ["M9", 265.2, 246.0],
  ["M9", 293.2, 34.0], ["M9", 293.2, 40.0], ["M9", 293.2, 46.0], ["M9", 293.2, 74.0], ["M9", 293.2, 80.0], ["M9", 293.2, 86.0], ["M9", 293.2, 114.0], ["M9", 293.2, 120.0], ["M9", 293.2, 126.0], ["M9", 293.2, 154.0], ["M9", 293.2, 160.0], ["M9", 293.2, 166.0], ["M9", 293.2, 194.0], ["M9", 293.2, 200.0], ["M9", 293.2, 206.0], ["M9", 293.2, 234.0], ["M9", 293.2, 240.0], ["M9", 293.2, 246.0], ["M9", 299.2, 34.0], ["M9", 299.2, 40.0], ["M9", 299.2, 46.0], ["M9", 299.2, 74.0], ["M9", 299.2, 80.0], ["M9", 299.2, 86.0], ["M9", 299.2, 114.0], ["M9", 299.2, 120.0], ["M9", 299.2, 126.0], ["M9", 299.2, 154.0], ["M9", 299.2, 160.0], ["M9", 299.2, 166.0], ["M9", 299.2, 194.0], ["M9", 299.2, 200.0], ["M9", 299.2, 206.0], ["M9", 299.2, 234.0], ["M9", 299.2, 240.0], ["M9", 299.2, 246.0], ["M9", 305.2, 34.0], ["M9", 305.2, 40.0], ["M9", 305.2, 46.0], ["M9", 305.2, 74.0], ["M9", 305.2, 80.0], ["M9", 305.2, 86.0], ["M9", 305.2, 114.0], ["M9", 305.2, 120.0], ["M9", 305.2, 126.0], ["M9", 305.2, 154.0], ["M9", 305.2, 160.0], ["M9", 305.2, 166.0], ["M9", 305.2, 194.0], ["M9", 305.2, 200.0], ["M9", 305.2, 206.0], ["M9", 305.2, 234.0], ["M9", 305.2, 240.0], ["M9", 305.2, 246.0],
  ["M9", 333.2, 34.0], ["M9", 333.2, 40.0], ["M9", 333.2, 46.0], ["M9", 333.2, 74.0], ["M9", 333.2, 80.0], ["M9", 333.2, 86.0], ["M9", 333.2, 114.0], ["M9", 333.2, 120.0], ["M9", 333.2, 126.0], ["M9", 333.2, 154.0], ["M9", 333.2, 160.0], ["M9", 333.2, 166.0], ["M9", 333.2, 194.0], ["M9", 333.2, 200.0], ["M9", 333.2, 206.0], ["M9", 333.2, 234.0], ["M9", 333.2, 240.0], ["M9", 333.2, 246.0], ["M9", 339.2, 34.0], ["M9", 339.2, 40.0], ["M9", 339.2, 46.0], ["M9", 339.2, 74.0], ["M9", 339.2, 80.0], ["M9", 339.2, 86.0], ["M9", 339.2, 114.0], ["M9", 339.2, 120.0], ["M9", 339.2, 126.0], ["M9", 339.2, 154.0], ["M9", 339.2, 160.0], ["M9", 339.2, 166.0], ["M9", 339.2, 194.0], ["M9", 339.2, 200.0], ["M9", 339.2, 206.0], ["M9", 339.2, 234.0], ["M9", 339.2, 240.0], ["M9", 339.2, 246.0], ["M9", 345.2, 34.0], ["M9", 345.2, 40.0], ["M9", 345.2, 46.0], ["M9", 345.2, 74.0], ["M9", 345.2, 80.0], ["M9", 345.2, 86.0], ["M9", 345.2, 114.0], ["M9", 345.2, 120.0], ["M9", 345.2, 126.0], ["M9", 345.2, 154.0], ["M9", 345.2, 160.0], ["M9", 345.2, 166.0], ["M9", 345.2, 194.0], ["M9", 345.2, 200.0], ["M9", 345.2, 206.0], ["M9", 345.2, 234.0], ["M9", 345.2, 240.0], ["M9", 345.2, 246.0],
  ["M9", 373.2, 34.0], ["M9", 373.2, 40.0], ["M9", 373.2, 46.0], ["M9", 373.2, 74.0], ["M9", 373.2, 80.0], ["M9", 373.2, 86.0], ["M9", 373.2, 114.0], ["M9", 373.2, 120.0], ["M9", 373.2, 126.0], ["M9", 373.2, 154.0], ["M9", 373.2, 160.0], ["M9", 373.2, 166.0], ["M9", 373.2, 194.0], ["M9", 373.2, 200.0], ["M9", 373.2, 206.0], ["M9", 373.2, 234.0], ["M9", 373.2, 240.0], ["M9", 373.2, 246.0], ["M9", 379.2, 34.0], ["M9", 379.2, 40.0], ["M9", 379.2, 46.0], ["M9", 379.2, 74.0], ["M9", 379.2, 80.0], ["M9", 379.2, 86.0], ["M9", 379.2, 114.0], ["M9", 379.2, 120.0], ["M9", 379.2, 126.0], ["M9", 379.2, 154.0], ["M9", 379.2, 160.0], ["M9", 379.2, 166.0], ["M9", 379.2, 194.0], ["M9", 379.2, 200.0], ["M9", 379.2, 206.0], ["M9", 379.2, 234.0], ["M9", 379.2, 240.0], ["M9", 379.2, 246.0], ["M9", 385.2, 34.0], ["M9", 385.2, 40.0], ["M9", 385.2, 46.0], ["M9", 385.2, 74.0], ["M9", 385.2, 80.0], ["M9", 385.2, 86.0], ["M9", 385.2, 114.0], ["M9", 385.2, 120.0], ["M9", 385.2, 126.0], ["M9", 385.2, 154.0], ["M9", 385.2, 160.0], ["M9", 385.2, 166.0], ["M9", 385.2, 194.0], ["M9", 385.2, 200.0], ["M9", 385.2, 206.0], ["M9", 385.2, 234.0], ["M9", 385.2, 240.0], ["M9", 385.2, 246.0],
  ["M9", 413.2, 34.0], ["M9", 413.2, 40.0], ["M9", 413.2, 46.0], ["M9", 413.2, 74.0], ["M9", 413.2, 80.0], ["M9", 413.2, 86.0], ["M9", 413.2, 114.0], ["M9", 413.2, 120.0], ["M9", 413.2, 126.0], ["M9", 413.2, 154.0], ["M9", 413.2, 160.0], ["M9", 413.2, 166.0], ["M9", 413.2, 194.0], ["M9", 413.2, 200.0], ["M9", 413.2, 206.0], ["M9", 413.2, 234.0], ["M9", 413.2, 240.0], ["M9", 413.2, 246.0], ["M9", 419.2, 34.0], ["M9", 419.2, 40.0], ["M9", 419.2, 46.0], ["M9", 419.2, 74.0], ["M9", 419.2, 80.0], ["M9", 419.2, 86.0], ["M9", 419.2, 114.0], ["M9", 419.2, 120.0], ["M9", 419.2, 126.0], ["M9", 419.2, 154.0], ["M9", 419.2, 160.0], ["M9", 419.2, 166.0], ["M9", 419.2, 194.0], ["M9", 419.2, 200.0], ["M9", 419.2, 206.0], ["M9", 419.2, 234.0], ["M9", 419.2, 240.0], ["M9", 419.2, 246.0], ["M9", 425.2, 34.0], ["M9", 425.2, 40.0], ["M9", 425.2, 46.0], ["M9", 425.2, 74.0], ["M9", 425.2, 80.0], ["M9", 425.2, 86.0], ["M9", 425.2, 114.0], ["M9", 425.2, 120.0], ["M9", 425.2, 126.0], ["M9", 425.2, 154.0], ["M9", 425.2, 160.0], ["M9", 425.2, 166.0], ["M9", 425.2, 194.0], ["M9", 425.2, 200.0], ["M9", 425.2, 206.0], ["M9", 425.2, 234.0], ["M9", 425.2, 240.0], ["M9", 425.2, 246.0],
  ["M9", 453.2, 34.0], ["M9", 453.2, 40.0], ["M9", 453.2, 46.0], ["M9", 453.2, 74.0], ["M9", 453.2, 80.0], ["M9", 453.2, 86.0], ["M9", 453.2, 114.0], ["M9", 453.2, 120.0], ["M9", 453.2, 126.0], ["M9", 453.2, 154.0], ["M9", 453.2, 160.0], ["M9", 453.2, 166.0], ["M9", 453.2, 194.0], ["M9", 453.2, 200.0], ["M9", 453.2, 206.0], ["M9", 453.2, 234.0], ["M9", 453.2, 240.0], ["M9", 453.2, 246.0], ["M9", 459.2, 34.0], ["M9", 459.2, 40.0], ["M9", 459.2, 46.0], ["M9", 459.2, 74.0], ["M9", 459.2, 80.0], ["M9", 459.2, 86.0], ["M9", 459.2, 114.0], ["M9", 459.2, 120.0], ["M9", 459.2, 126.0], ["M9", 459.2, 154.0], ["M9", 459.2, 160.0], ["M9", 459.2, 166.0], ["M9", 459.2, 194.0], ["M9", 459.2, 200.0], ["M9", 459.2, 206.0], ["M9", 459.2, 234.0], ["M9", 459.2, 240.0], ["M9", 459.2, 246.0], ["M9", 465.2, 34.0], ["M9", 465.2, 40.0], ["M9", 465.2, 46.0], ["M9", 465.2, 74.0], ["M9", 465.2, 80.0], ["M9", 465.2, 86.0], ["M9", 465.2, 114.0], ["M9", 465.2, 120.0], ["M9", 465.2, 126.0], ["M9", 465.2, 154.0], ["M9", 465.2, 160.0], ["M9", 465.2, 166.0], ["M9", 465.2, 194.0], ["M9", 465.2, 200.0], ["M9", 465.2, 206.0], ["M9", 465.2, 234.0], ["M9", 465.2, 240.0], ["M9", 465.2, 246.0],
  ["M9", 493.2, 34.0], ["M9", 493.2, 40.0], ["M9", 493.2, 46.0], ["M9", 493.2, 74.0], ["M9", 493.2, 80.0], ["M9", 493.2, 86.0], ["M9", 493.2, 114.0], ["M9", 493.2, 120.0], ["M9", 493.2, 126.0], ["M9", 493.2, 154.0], ["M9", 493.2, 160.0], ["M9", 493.2, 166.0], ["M9", 493.2, 194.0], ["M9", 493.2, 200.0], ["M9", 493.2, 206.0], ["M9", 493.2, 234.0], ["M9", 493.2, 240.0], ["M9", 493.2, 246.0], ["M9", 499.2, 34.0], ["M9", 499.2, 40.0], ["M9", 499.2, 46.0], ["M9", 499.2, 74.0], ["M9", 499.2, 80.0], ["M9", 499.2, 86.0], ["M9", 499.2, 114.0], ["M9", 499.2, 120.0], ["M9", 499.2, 126.0], ["M9", 499.2, 154.0], ["M9", 499.2, 160.0], ["M9", 499.2, 166.0], ["M9", 499.2, 194.0], ["M9", 499.2, 200.0], ["M9", 499.2, 206.0], ["M9", 499.2, 234.0], ["M9", 499.2, 240.0], ["M9", 499.2, 246.0], ["M9", 505.2, 34.0], ["M9", 505.2, 40.0], ["M9", 505.2, 46.0], ["M9", 505.2, 74.0], ["M9", 505.2, 80.0], ["M9", 505.2, 86.0], ["M9", 505.2, 114.0], ["M9", 505.2, 120.0], ["M9", 505.2, 126.0], ["M9", 505.2, 154.0], ["M9", 505.2, 160.0], ["M9", 505.2, 166.0], ["M9", 505.2, 194.0], ["M9", 505.2, 200.0], ["M9", 505.2, 206.0], ["M9", 505.2, 234.0], ["M9", 505.2, 240.0], ["M9", 505.2, 246.0],
  ["M9", 533.2, 34.0], ["M9", 533.2, 40.0], ["M9", 533.2, 46.0], ["M9", 533.2, 74.0], ["M9", 533.2, 80.0], ["M9", 533.2, 86.0], ["M9", 533.2, 114.0], ["M9", 533.2, 120.0], ["M9", 533.2, 126.0], ["M9", 533.2, 154.0], ["M9", 533.2, 160.0], ["M9", 533.2, 166.0], ["M9", 533.2, 194.0], ["M9", 533.2, 200.0], ["M9", 533.2, 206.0], ["M9", 533.2, 234.0], ["M9", 533.2, 240.0], ["M9", 533.2, 246.0], ["M9", 539.2, 34.0], ["M9", 539.2, 40.0], ["M9", 539.2, 46.0], ["M9", 539.2, 74.0], ["M9", 539.2, 80.0], ["M9", 539.2, 86.0], ["M9", 539.2, 114.0], ["M9", 539.2, 120.0], ["M9", 539.2, 126.0], ["M9", 539.2, 154.0], ["M9", 539.2, 160.0], ["M9", 539.2, 166.0], ["M9", 539.2, 194.0], ["M9", 539.2, 200.0], ["M9", 539.2, 206.0], ["M9", 539.2, 234.0], ["M9", 539.2, 240.0], ["M9", 539.2, 246.0], ["M9", 545.2, 34.0], ["M9", 545.2, 40.0], ["M9", 545.2, 46.0], ["M9", 545.2, 74.0], ["M9", 545.2, 80.0], ["M9", 545.2, 86.0], ["M9", 545.2, 114.0], ["M9", 545.2, 120.0], ["M9", 545.2, 126.0], ["M9", 545.2, 154.0], ["M9", 545.2, 160.0], ["M9", 545.2, 166.0], ["M9", 545.2, 194.0], ["M9", 545.2, 200.0], ["M9", 545.2, 206.0], ["M9", 545.2, 234.0], ["M9", 545.2, 240.0], ["M9", 545.2, 246.0],
  ["M9", 573.2, 34.0], ["M9", 573.2, 40.0], ["M9", 573.2, 46.0], ["M9", 573.2, 74.0], ["M9", 573.2, 80.0], ["M9", 573.2, 86.0], ["M9", 573.2, 114.0], ["M9", 573.2, 120.0], ["M9", 573.2, 126.0], ["M9", 573.2, 154.0], ["M9", 573.2, 160.0], ["M9", 573.2, 166.0], ["M9", 573.2, 194.0], ["M9", 573.2, 200.0], ["M9", 573.2, 206.0], ["M9", 573.2, 234.0], ["M9", 573.2, 240.0], ["M9", 573.2, 246.0], ["M9", 579.2, 34.0], ["M9", 579.2, 40.0], ["M9", 579.2, 46.0], ["M9", 579.2, 74.0], ["M9", 579.2, 80.0], ["M9", 579.2, 86.0], ["M9", 579.2, 114.0], ["M9", 579.2, 120.0], ["M9", 579.2, 126.0], ["M9", 579.2, 154.0], ["M9", 579.2, 160.0], ["M9", 579.2, 166.0], ["M9", 579.2, 194.0], ["M9", 579.2, 200.0], ["M9", 579.2, 206.0], ["M9", 579.2, 234.0], ["M9", 579.2, 240.0], ["M9", 579.2, 246.0],
]

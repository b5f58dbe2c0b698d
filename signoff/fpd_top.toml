include = "signoff/fpd_top.limits.toml"
design = "designs/fpd_top.json"

# The partition's views come from its final stage; an early run of the top may take them from placement
# with -D part_stage=place.
[vars]
part_stage = "final"

[files]
synth = "build/fpd_top/synth/fpd_top.v"
def = "build/fpd_top/final/fpd_top.def"
gds = "build/fpd_top/final/fpd_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpd_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fpd_part"
lef = "build/fpd_part/$part_stage/fpd_part.lef"
gds = "build/fpd_part/final/fpd_part.gds"
lib = { slow = "build/fpd_part/$part_stage/fpd_part_ss.lib", typical = "build/fpd_part/$part_stage/fpd_part_tt.lib", fast = "build/fpd_part/$part_stage/fpd_part_ff.lib" }

# UNREAD INPUTS AND CONSTANT OUTPUTS
# The interface's AHB slave takes only word accesses without wait states or errors, and the fronthaul's
# reserved tuser bit is ignored.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word at a word address, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "these bits are reserved in every writable register, and reserved bits ignore writes"

[[allow]]
what = "unread_input"
names = ["fh_tuser[7]"]
reason = "bit 7 of the fronthaul's tuser is reserved and ignored"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave inserts no wait state and answers every transfer OKAY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
reason = "the core reset is asynchronous at the pin and enters a plain two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_reset_flop_n"]
reason = "the fabric reset, taken by a clk_fabric flop, enters a two-flop synchronizer in the core domain"

# SCAN INPUTS
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "in func every scan flop holds scan_en = 0 and takes its functional input, so the partition chains' scan inputs carry nothing; only shift, which is timed on its own, uses them"

# IMAGE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_config_send.req", "u_config_receive.req_seen", "u_status_send.req", "u_status_receive.req_seen"]
reason = "request and acknowledge toggles of the configuration and status images, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_send.hold", "u_status_send.hold"]
reason = "holding registers stay still while their request toggle crosses, and the receiver loads them only when the synchronized request changes"

# POWER
# Bump sites on M9, 50 um apart for each rail, on the M9 straps of their rail: VDD at (32.33 + 50 i, 25 + 50 j) and
# VSS at (44.83 + 50 i, 50 + 50 j), at least 10 um inside the die and 10 um from the notch's edges (x >= 271.2,
# y >= 355.0).
[power]
sources.VDD = [
  ["M9", 32.33, 25.0], ["M9", 32.33, 75.0], ["M9", 32.33, 125.0], ["M9", 32.33, 175.0], ["M9", 32.33, 225.0], ["M9", 32.33, 275.0], ["M9", 32.33, 325.0], ["M9", 32.33, 375.0], ["M9", 32.33, 425.0], ["M9", 32.33, 475.0], ["M9", 32.33, 525.0], ["M9", 32.33, 575.0], ["M9", 32.33, 625.0],
  ["M9", 82.33, 25.0], ["M9", 82.33, 75.0], ["M9", 82.33, 125.0], ["M9", 82.33, 175.0], ["M9", 82.33, 225.0], ["M9", 82.33, 275.0], ["M9", 82.33, 325.0], ["M9", 82.33, 375.0], ["M9", 82.33, 425.0], ["M9", 82.33, 475.0], ["M9", 82.33, 525.0], ["M9", 82.33, 575.0], ["M9", 82.33, 625.0],
  ["M9", 132.33, 25.0], ["M9", 132.33, 75.0], ["M9", 132.33, 125.0], ["M9", 132.33, 175.0], ["M9", 132.33, 225.0], ["M9", 132.33, 275.0], ["M9", 132.33, 325.0], ["M9", 132.33, 375.0], ["M9", 132.33, 425.0], ["M9", 132.33, 475.0], ["M9", 132.33, 525.0], ["M9", 132.33, 575.0], ["M9", 132.33, 625.0],
  ["M9", 182.33, 25.0], ["M9", 182.33, 75.0], ["M9", 182.33, 125.0], ["M9", 182.33, 175.0], ["M9", 182.33, 225.0], ["M9", 182.33, 275.0], ["M9", 182.33, 325.0], ["M9", 182.33, 375.0], ["M9", 182.33, 425.0], ["M9", 182.33, 475.0], ["M9", 182.33, 525.0], ["M9", 182.33, 575.0], ["M9", 182.33, 625.0],
  ["M9", 232.33, 25.0], ["M9", 232.33, 75.0], ["M9", 232.33, 125.0], ["M9", 232.33, 175.0], ["M9", 232.33, 225.0], ["M9", 232.33, 275.0], ["M9", 232.33, 325.0], ["M9", 232.33, 375.0], ["M9", 232.33, 425.0], ["M9", 232.33, 475.0], ["M9", 232.33, 525.0], ["M9", 232.33, 575.0], ["M9", 232.33, 625.0],
  ["M9", 282.33, 25.0], ["M9", 282.33, 75.0], ["M9", 282.33, 125.0], ["M9", 282.33, 175.0], ["M9", 282.33, 225.0], ["M9", 282.33, 275.0], ["M9", 282.33, 325.0],
  ["M9", 332.33, 25.0], ["M9", 332.33, 75.0], ["M9", 332.33, 125.0], ["M9", 332.33, 175.0], ["M9", 332.33, 225.0], ["M9", 332.33, 275.0], ["M9", 332.33, 325.0],
  ["M9", 382.33, 25.0], ["M9", 382.33, 75.0], ["M9", 382.33, 125.0], ["M9", 382.33, 175.0], ["M9", 382.33, 225.0], ["M9", 382.33, 275.0], ["M9", 382.33, 325.0]
]
sources.VSS = [
  ["M9", 44.83, 50.0], ["M9", 44.83, 100.0], ["M9", 44.83, 150.0], ["M9", 44.83, 200.0], ["M9", 44.83, 250.0], ["M9", 44.83, 300.0], ["M9", 44.83, 350.0], ["M9", 44.83, 400.0], ["M9", 44.83, 450.0], ["M9", 44.83, 500.0], ["M9", 44.83, 550.0], ["M9", 44.83, 600.0],
  ["M9", 94.83, 50.0], ["M9", 94.83, 100.0], ["M9", 94.83, 150.0], ["M9", 94.83, 200.0], ["M9", 94.83, 250.0], ["M9", 94.83, 300.0], ["M9", 94.83, 350.0], ["M9", 94.83, 400.0], ["M9", 94.83, 450.0], ["M9", 94.83, 500.0], ["M9", 94.83, 550.0], ["M9", 94.83, 600.0],
  ["M9", 144.83, 50.0], ["M9", 144.83, 100.0], ["M9", 144.83, 150.0], ["M9", 144.83, 200.0], ["M9", 144.83, 250.0], ["M9", 144.83, 300.0], ["M9", 144.83, 350.0], ["M9", 144.83, 400.0], ["M9", 144.83, 450.0], ["M9", 144.83, 500.0], ["M9", 144.83, 550.0], ["M9", 144.83, 600.0],
  ["M9", 194.83, 50.0], ["M9", 194.83, 100.0], ["M9", 194.83, 150.0], ["M9", 194.83, 200.0], ["M9", 194.83, 250.0], ["M9", 194.83, 300.0], ["M9", 194.83, 350.0], ["M9", 194.83, 400.0], ["M9", 194.83, 450.0], ["M9", 194.83, 500.0], ["M9", 194.83, 550.0], ["M9", 194.83, 600.0],
  ["M9", 244.83, 50.0], ["M9", 244.83, 100.0], ["M9", 244.83, 150.0], ["M9", 244.83, 200.0], ["M9", 244.83, 250.0], ["M9", 244.83, 300.0], ["M9", 244.83, 350.0], ["M9", 244.83, 400.0], ["M9", 244.83, 450.0], ["M9", 244.83, 500.0], ["M9", 244.83, 550.0], ["M9", 244.83, 600.0],
  ["M9", 294.83, 50.0], ["M9", 294.83, 100.0], ["M9", 294.83, 150.0], ["M9", 294.83, 200.0], ["M9", 294.83, 250.0], ["M9", 294.83, 300.0],
  ["M9", 344.83, 50.0], ["M9", 344.83, 100.0], ["M9", 344.83, 150.0], ["M9", 344.83, 200.0], ["M9", 344.83, 250.0], ["M9", 344.83, 300.0],
  ["M9", 394.83, 50.0], ["M9", 394.83, 100.0], ["M9", 394.83, 150.0], ["M9", 394.83, 200.0], ["M9", 394.83, 250.0], ["M9", 394.83, 300.0]
]

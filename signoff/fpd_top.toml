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
# Bump sites on M9, 50 um apart for each rail, VDD at (25 + 50 i, 25 + 50 j) and VSS at (50 + 50 i, 50 + 50 j),
# at least 8 um inside the die and outside the notch (x >= 271.2, y >= 355.0).
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0], ["M9", 25.0, 225.0], ["M9", 25.0, 275.0], ["M9", 25.0, 325.0], ["M9", 25.0, 375.0], ["M9", 25.0, 425.0], ["M9", 25.0, 475.0], ["M9", 25.0, 525.0], ["M9", 25.0, 575.0], ["M9", 25.0, 625.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0], ["M9", 75.0, 275.0], ["M9", 75.0, 325.0], ["M9", 75.0, 375.0], ["M9", 75.0, 425.0], ["M9", 75.0, 475.0], ["M9", 75.0, 525.0], ["M9", 75.0, 575.0], ["M9", 75.0, 625.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0], ["M9", 125.0, 225.0], ["M9", 125.0, 275.0], ["M9", 125.0, 325.0], ["M9", 125.0, 375.0], ["M9", 125.0, 425.0], ["M9", 125.0, 475.0], ["M9", 125.0, 525.0], ["M9", 125.0, 575.0], ["M9", 125.0, 625.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0], ["M9", 175.0, 275.0], ["M9", 175.0, 325.0], ["M9", 175.0, 375.0], ["M9", 175.0, 425.0], ["M9", 175.0, 475.0], ["M9", 175.0, 525.0], ["M9", 175.0, 575.0], ["M9", 175.0, 625.0],
  ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0], ["M9", 225.0, 225.0], ["M9", 225.0, 275.0], ["M9", 225.0, 325.0], ["M9", 225.0, 375.0], ["M9", 225.0, 425.0], ["M9", 225.0, 475.0], ["M9", 225.0, 525.0], ["M9", 225.0, 575.0], ["M9", 225.0, 625.0],
  ["M9", 275.0, 25.0], ["M9", 275.0, 75.0], ["M9", 275.0, 125.0], ["M9", 275.0, 175.0], ["M9", 275.0, 225.0], ["M9", 275.0, 275.0], ["M9", 275.0, 325.0],
  ["M9", 325.0, 25.0], ["M9", 325.0, 75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0], ["M9", 325.0, 225.0], ["M9", 325.0, 275.0], ["M9", 325.0, 325.0],
  ["M9", 375.0, 25.0], ["M9", 375.0, 75.0], ["M9", 375.0, 125.0], ["M9", 375.0, 175.0], ["M9", 375.0, 225.0], ["M9", 375.0, 275.0], ["M9", 375.0, 325.0],
  ["M9", 425.0, 25.0], ["M9", 425.0, 75.0], ["M9", 425.0, 125.0], ["M9", 425.0, 175.0], ["M9", 425.0, 225.0], ["M9", 425.0, 275.0], ["M9", 425.0, 325.0]
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0], ["M9", 50.0, 250.0], ["M9", 50.0, 300.0], ["M9", 50.0, 350.0], ["M9", 50.0, 400.0], ["M9", 50.0, 450.0], ["M9", 50.0, 500.0], ["M9", 50.0, 550.0], ["M9", 50.0, 600.0],
  ["M9", 100.0, 50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 100.0, 250.0], ["M9", 100.0, 300.0], ["M9", 100.0, 350.0], ["M9", 100.0, 400.0], ["M9", 100.0, 450.0], ["M9", 100.0, 500.0], ["M9", 100.0, 550.0], ["M9", 100.0, 600.0],
  ["M9", 150.0, 50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 150.0, 250.0], ["M9", 150.0, 300.0], ["M9", 150.0, 350.0], ["M9", 150.0, 400.0], ["M9", 150.0, 450.0], ["M9", 150.0, 500.0], ["M9", 150.0, 550.0], ["M9", 150.0, 600.0],
  ["M9", 200.0, 50.0], ["M9", 200.0, 100.0], ["M9", 200.0, 150.0], ["M9", 200.0, 200.0], ["M9", 200.0, 250.0], ["M9", 200.0, 300.0], ["M9", 200.0, 350.0], ["M9", 200.0, 400.0], ["M9", 200.0, 450.0], ["M9", 200.0, 500.0], ["M9", 200.0, 550.0], ["M9", 200.0, 600.0],
  ["M9", 250.0, 50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 250.0, 200.0], ["M9", 250.0, 250.0], ["M9", 250.0, 300.0], ["M9", 250.0, 350.0], ["M9", 250.0, 400.0], ["M9", 250.0, 450.0], ["M9", 250.0, 500.0], ["M9", 250.0, 550.0], ["M9", 250.0, 600.0],
  ["M9", 300.0, 50.0], ["M9", 300.0, 100.0], ["M9", 300.0, 150.0], ["M9", 300.0, 200.0], ["M9", 300.0, 250.0], ["M9", 300.0, 300.0],
  ["M9", 350.0, 50.0], ["M9", 350.0, 100.0], ["M9", 350.0, 150.0], ["M9", 350.0, 200.0], ["M9", 350.0, 250.0], ["M9", 350.0, 300.0],
  ["M9", 400.0, 50.0], ["M9", 400.0, 100.0], ["M9", 400.0, 150.0], ["M9", 400.0, 200.0], ["M9", 400.0, 250.0], ["M9", 400.0, 300.0]
]

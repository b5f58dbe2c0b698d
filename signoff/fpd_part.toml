include = "signoff/fpd_part.limits.toml"
design = "designs/fpd_part.json"

[files]
synth = "build/fpd_part/synth/fpd_part.v"
def = "build/fpd_part/final/fpd_part.def"
gds = "build/fpd_part/final/fpd_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fpd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpd_part.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# PORT BUDGETS
# Each budget is the worst of the partition's four placed contexts at the top plus 10% of the period for the
# clock tree and routing still to come (Haderslev-FPD bus plan, section Partition budgets).
[[timing.port]]
name = ["tone_valid"]
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["tone_data"]
modes = ["func"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = ["tone_tag"]
modes = ["func"]
input_ns = [0.0, 0.575]

[[timing.port]]
name = ["occ_cmd"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["occ_param"]
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["ret_valid"]
modes = ["func"]
output_ns = [0.0, 0.195]

[[timing.port]]
name = ["ret_data"]
modes = ["func"]
output_ns = [0.0, 0.165]

[[timing.port]]
name = ["sts_busy"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["sts_error"]
modes = ["func"]
output_ns = [0.0, 0.460]

# Scan and test ports are not timed at the top in functional mode and keep 355 ps, as does any other port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift gives every port 3 ns of the 10 ns period outside the partition, as at the top.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low"

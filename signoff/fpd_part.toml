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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes from the top's occasion control, whose reset test_mode already holds inactive; the port follows the partition's port list in the plan"

# PORT BUDGETS
# Every bus runs from a top station to a partition port register in two cycles with one station, so the path
# between the station and the partition has one period of 709 ps, 688 ps after the setup uncertainty. Outside,
# it holds the station's clock-to-output and up to about 90 um of channel wire with one repeater (about 160 ps
# at the slow corner with derates). Inside, the partition registers every bus at its pins, which leaves an
# input buffer and a fanout tree (about 120 ps). We split the period evenly, 355 ps to each side, so both keep
# about twice their estimate. These budgets come from the bus plan and are to be derived again from the four
# placed contexts at the top.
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

# POWER
# The top's bump sites over u_part0 (origin 4.752, 5.13, MX), each on the nearest M6 strap of its net, made by
# scripts/partition_sources.py from the final DEF. The partition is fed at these points alone, not over its whole grid.
[power]
sources.VDD = [["M6", 27.578, 129.330], ["M6", 27.578, 80.730], ["M6", 27.578, 32.130], ["M6", 77.578, 129.330], ["M6", 77.578, 80.730], ["M6", 77.578, 32.130], ["M6", 127.578, 129.330], ["M6", 127.578, 80.730], ["M6", 127.578, 32.130], ["M6", 177.578, 129.330], ["M6", 177.578, 80.730], ["M6", 177.578, 32.130], ["M6", 227.578, 129.330], ["M6", 227.578, 80.730], ["M6", 227.578, 32.130]]
sources.VSS = [["M6", 40.078, 105.030], ["M6", 40.078, 56.430], ["M6", 40.078, 2.430], ["M6", 90.078, 105.030], ["M6", 90.078, 56.430], ["M6", 90.078, 2.430], ["M6", 140.078, 105.030], ["M6", 140.078, 56.430], ["M6", 140.078, 2.430], ["M6", 190.078, 105.030], ["M6", 190.078, 56.430], ["M6", 190.078, 2.430], ["M6", 240.078, 105.030], ["M6", 240.078, 56.430], ["M6", 240.078, 2.430]]

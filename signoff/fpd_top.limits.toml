# Top fpd_top: four fpd_part instances, the top logic and its four SRAMs, L-shaped outline.
kind = "block"
kit = "asap7"
cells = 60000                    # twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power
# The profile SRAMs' estimate is 2 mW each at full rate. The kit's abstract Liberty already counts about
# 3.8 mW per SRAM at 709 ps, so no power is added. Each partition counts the power of its own run.

[timing]
max_delay_ns = 0.709             # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORTS, FUNCTIONAL
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "occasion_cycles_x_lanes"
value = "bench_occasion_cycles * bench_lanes"
max = 144000                     # 18,000 cycles at 8 lanes, scaling inversely with lanes

[[goal]]
figure = "bench_occasion_interval_cycles"
max = 50300                      # one occasion per symbol, sustained

# OUTLINE
# Fixed at RTL freeze: the L-shaped outline's bounding box, 436.2 x 645.4 um, with the fronthaul notch at
# x >= 271.2 um and y >= 355.0 um.
[[goal]]
figure = "die_area_um2"
min = 281522
max = 281525

# Partition fpd_part: one quarter of the band, hardened, four instances at the top.
kind = "block"
kit = "asap7"
cells = 142000                   # twice the 71,000-cell estimate at 8 lanes

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power
# The SRAM estimates are 3 mW per 256x128 and 2 mW per 256x64 at full rate. The kit's abstract Liberty
# already counts 1.345 pJ on each clock edge, about 3.8 mW per SRAM at 709 ps, above both estimates, so
# no power is added to the SRAMs.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# OUTLINE
# Fixed at RTL freeze: 254.448 x 149.850 um, sized for 63% utilization at aspect 1.7.
[[goal]]
figure = "die_area_um2"
min = 38128
max = 38130

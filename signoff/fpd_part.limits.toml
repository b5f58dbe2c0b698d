# Partition fpd_part: one quarter of the band, hardened, four instances at the top.
kind = "block"
kit = "asap7"
cells = 142000                   # twice the 71,000-cell estimate at 8 lanes

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0   # full-rate estimate, abstract model
macro_mw.fakeram_256x64 = 2.0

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

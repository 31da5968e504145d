kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the bank's share of the 2% static drop (top 1.5%)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.5 # full activity, 5 mW at 1.0 GHz scaled to 1.1 GHz; the abstract carries no power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE

[[goal]]
figure = "die_area_um2"
max = 9057                     # 92.664 x 97.740 um, fixed at RTL freeze

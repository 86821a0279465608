# edv_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"

# planned tile size is about 26,000 cells; this ceiling is twice that
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 3% per rail in all, shared as 1.2% in the tile and 1.8% in the cluster
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M5"
top_supply_layer = "M6"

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

# 3% per rail in all, shared as 1.0% in the tile and 2.0% in the cluster
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# outline at RTL freeze: 92.880 x 92.880 um, from 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8627

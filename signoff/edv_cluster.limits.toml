# edv_cluster: the specification's limits for the cluster partition
kind = "block"
kit = "asap7"

# planned top-level logic is about 16,000 cells; this ceiling is twice that
cells = 32000

# bound on a crossing or an asynchronous input: one compute period
[timing]
max_delay_ns = 0.938

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# job link from the chaining cluster, on clk
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# result link to the traceback cluster, on fabric_clk
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports at the 100 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# 3% per rail in all, shared as 1.0% in the tile and 2.0% in the cluster
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every SRAM macro is counted at 3 mW
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# sustained throughput per tile: 95% of one four-column pass of 128 rows per cycle
[[goal]]
figure = "bench_cells_per_tile_cycle"
min = 486

# outline at RTL freeze: 913.680 x 211.680 um
[[goal]]
figure = "die_area_um2"
max = 193408

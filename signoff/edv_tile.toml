include = "signoff/edv_tile.limits.toml"
# Every tool's time-out is multiplied by this, since the level is large.
patience = 2
design = "designs/edv_tile.json"

# -D stage=4_cts judges an earlier database while the layout is unfinished.
[vars]
stage = "6_final"

[files]
synth = "build/edv_tile/results/asap7/edv_tile/base/1_2_yosys.v"
odb = "build/edv_tile/results/asap7/edv_tile/base/$stage.odb"
gds = "build/edv_tile/results/asap7/edv_tile/base/6_final.gds"

# Port budgets of the tile, derived from the cluster's channel registers
# (constraints/edv_tile_func.sdc gives the derivation).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [-0.02, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[mode]]
name = "func"
sdc = ["constraints/edv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edv_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The cluster's SRAMs, which the tile's bench (the cluster bench) simulates
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

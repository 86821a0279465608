include = "signoff/edv_cluster.limits.toml"
design = "designs/edv_cluster.json"

[files]
synth = "build/edv_cluster/results/asap7/edv_cluster/base/1_2_yosys.v"
odb = "build/edv_cluster/results/asap7/edv_cluster/base/6_final.odb"
gds = "build/edv_cluster/results/asap7/edv_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edv_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edv_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "edv_tile"
lef = "build/edv_tile/abstract/edv_tile.lef"
gds = "build/edv_tile/results/asap7/edv_tile/base/6_final.gds"
lib = { slow = "build/edv_tile/abstract/edv_tile_slow.lib", fast = "build/edv_tile/abstract/edv_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through edv_reset_sync"

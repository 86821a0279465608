include = "signoff/edv_tile.limits.toml"
design = "designs/edv_tile.json"

[files]
synth = "build/edv_tile/results/asap7/edv_tile/base/1_synth.v"
odb = "build/edv_tile/results/asap7/edv_tile/base/6_final.odb"
gds = "build/edv_tile/results/asap7/edv_tile/base/6_final.gds"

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

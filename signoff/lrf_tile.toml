include = "signoff/lrf_tile.limits.toml"
design = "designs/lrf_tile.json"

[files]
synth = "build/lrf_tile/1_synth.v"
def = "build/lrf_tile/6_final.def"
gds = "build/lrf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrf_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

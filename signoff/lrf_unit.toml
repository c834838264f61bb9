include = "signoff/lrf_unit.limits.toml"
design = "designs/lrf_unit.json"
patience = 3

[vars]
tile_views = "build/lrf_tile/views"

[files]
synth = "build/lrf_unit/1_synth.v"
def = "build/lrf_unit/6_final.def"
gds = "build/lrf_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrf_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrf_unit_shift.sdc"]

[[macro]]
name = "lrf_tile"
lef = "$tile_views/lrf_tile.lef"
gds = "build/lrf_tile/6_final.gds"
lib = { slow = "$tile_views/lrf_tile_ss.lib", typical = "$tile_views/lrf_tile_tt.lib", fast = "$tile_views/lrf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement, and the tiles' chains end on the tiles' own scan pins"

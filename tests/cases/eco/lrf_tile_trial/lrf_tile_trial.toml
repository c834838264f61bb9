include = "signoff/lrf_tile.limits.toml"
name = "lrf_tile-trial"
design = "designs/lrf_tile.json"

# The ECO's layout, against the netlist synthesised from the changed RTL
[files]
synth = "build/lrf_tile/1_synth.v"
def = "build/ECO/6_final.def"
gds = "build/ECO/6_final.gds"

# The change is made in metal with the spares, so the cells, the clock tree
# and the pins of the base layout stay where they are
[frozen]
start = "build/base/lrf_tile/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "outline"]
layers = ["V0"]
reason = "a metal-only ECO with the spare cells placed in the base layout"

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

# The tile's port budgets follow the spine timing in its constraints
[[timing.port]]
name = "jb_*"
modes = ["func"]
input_ns = [0.020, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pp_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.020, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports take half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.4465]
output_ns = [0.0, 0.4465]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift mode keeps the functional budgets on the spine and pass-through ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

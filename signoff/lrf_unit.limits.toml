kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0
derate_percent = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "imp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
[[macro]]
name = "fakeram_256x64"
[[macro]]
name = "fakeram7_256x32"

# Power of the whole sustained workload run, in the functional mode at the
# typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[[goal]]
figure = "bench_tiles"
min = 12
max = 16

[[goal]]
figure = "peak_pairs_per_tile_cycle"
value = "bench_peak_pairs_per_cycle / bench_tiles"
min = 1.0

[[goal]]
figure = "sustained_pairs_per_tile_cycle"
value = "bench_pairs_per_cycle / bench_tiles"
min = 0.85

# Energy of one pair interaction in pJ at TT on the sustained workload, at most
# 11.45 pJ, with the SRAMs clocked only in the cycles that read or write them
[[goal]]
figure = "energy_per_pair_pj"
value = "power_mw * period_ns / bench_pairs_per_cycle"
max = 11.45

# The power window is the whole workload run, about 10,231 ns
[[goal]]
figure = "workload_ns"
min = 10180

# Outline of sixteen tiles at 58% utilization, the spine and the west block,
# derived again from the smaller tile
[[goal]]
figure = "die_area_um2"
min = 105000
max = 108500

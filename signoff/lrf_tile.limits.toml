kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0
derate_percent = 5

# Power of the whole workload run, in the functional mode at the typical corner
[power]
workload = "test=tile_workload"
mode = "func"
corner = "TT"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at the specified tile utilization of 58%, sized again from the
# netlist without the registers that the area study found unneeded
[[goal]]
figure = "die_area_um2"
min = 4500
max = 4630

# The power window is the whole workload run, about 2,602 ns
[[goal]]
figure = "workload_ns"
min = 2590

# CLOCK
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, which stands for both corners, so they
# take 10% where the cells take 5%.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

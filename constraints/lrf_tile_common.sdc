# CLOCK
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree. Every -min value is a neighbouring
# register's clock-to-output at FF with no wire credited.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# J BUS AND RESET
# A spine register drives jb_ across half the spine (about 370 um of repeated
# wire in the planned outline) to 16 tiles. The spine takes 600 ps and leaves
# the tile about 310 ps from its pins to its input registers.
set_input_delay {*}$outside -max 600 [get_ports {jb_kind[*] jb_data[*] jb_sel}]
set_input_delay {*}$outside -min 20 [get_ports {jb_kind[*] jb_data[*] jb_sel}]

# rst_n comes from the last reset register at the top, like the j bus, and
# fans out to every reset flop here, so the tile keeps 100 ps more.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# PARTIAL
# pp_data feeds the tree register at the column: wire into the spine, the
# 32-bit north plus south adder and its setup.
set_output_delay {*}$outside -max 500 [get_ports {pp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pp_data[*]}]

# PASS-THROUGH
# pt_in comes from the west tile's pt_out register, or from the unit's pt_in
# port (425 ps outside the unit) across the west block. pt_out goes to the east
# tile's pt_in register, or to the unit's pt_out port 50 ps away (425 ps
# outside). Both sums stay above the period less uncertainty plus a 12 um
# channel, so two tiles that meet their own budgets meet the path between them.
set_input_delay {*}$outside -max 550 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 475 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# SCAN
# Scan ports get half the period in either mode. scan_en holds one value in
# each mode, so its delay only keeps the port constrained.
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

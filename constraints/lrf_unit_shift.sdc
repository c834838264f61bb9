create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds the scan enable high, so every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lrf_unit_common.sdc]

# PORTS
# Every port gets half the shift period
set half [expr {[get_property [get_clocks clk] period] / 2}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs

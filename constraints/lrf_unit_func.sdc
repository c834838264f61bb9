create_clock -name clk -period 893 [get_ports clk]

# Functional mode holds the scan enable low, which cuts the scan inputs of every flop
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lrf_unit_common.sdc]

# IMPORT
set_input_delay {*}$outside -max 470 [get_ports {imp_valid imp_type[*] imp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {imp_valid imp_type[*] imp_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports imp_ready]
set_output_delay {*}$outside -min 0 [get_ports imp_ready]

# EXPORT
set_input_delay {*}$outside -max 380 [get_ports exp_ready]
set_input_delay {*}$outside -min 0 [get_ports exp_ready]
set_output_delay {*}$outside -max 380 [get_ports {exp_valid exp_last exp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {exp_valid exp_last exp_data[*]}]

# PASS-THROUGH
set_input_delay {*}$outside -max 425 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# CONTROL AND SCAN
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {frame_error scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {frame_error scan_out[*]}]

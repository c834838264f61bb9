create_clock -name clk -period 893 [get_ports clk]

# Functional mode holds the scan enable low, which cuts the scan inputs of every flop
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lrf_tile_common.sdc]

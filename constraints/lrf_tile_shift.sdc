create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds the scan enable high, so every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lrf_tile_common.sdc]

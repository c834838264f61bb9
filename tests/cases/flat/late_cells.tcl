# A bad input for the flat timing check: every cell 40% slower, which no
# layout at 943 ps meets
set_timing_derate -late -cell_delay 1.40

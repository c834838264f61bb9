# A hold uncertainty of 120 ps, which every end of the finished tile misses
set_clock_uncertainty -hold 120 [get_clocks clk]

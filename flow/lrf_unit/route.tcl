# GLOBAL ROUTE
# No share of any layer is held back. The M2 to M7 via stacks of the supply
# straps leave two to four tracks in their gcells of the spine, and every
# reserve from 0.05 up left one to five tracks of overflow there. The rows hold
# few cells, so pin access needs little room.
set layer_adjustment 0
set congestion_iterations 100

# DETAILED ROUTE
set route_slack_floor -19   ;# ps, 2% of the period

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

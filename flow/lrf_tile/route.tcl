# GLOBAL ROUTE
# The platform's share of each layer held back for pin access and vias
set layer_adjustment 0.25
set congestion_iterations 100

# DETAILED ROUTE
set route_slack_floor -19   ;# ps, 2% of the period

# FILL
# Each flavour of cell takes fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

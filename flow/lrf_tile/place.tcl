# GLOBAL PLACEMENT
# A few points over the 58% utilization leave the placer room to pull timing
# paths together without crowding the routing.
set place_density 0.66

# SCAN CHAINS
set scan_chains 6
set scan_chain_limit 1000

# REPORTS
# The pipeline stage of a register is read from its name.
set stage_pattern {^(?:[^.]*\.)*(s\d+)_}

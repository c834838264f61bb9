# GLOBAL PLACEMENT
# A few points over the 58% utilization leave the placer room to pull timing
# paths together without crowding the routing.
set place_density 0.66

# SCAN CHAINS
# Chain k runs from scan_in[k] to scan_out[k], west to east
set scan_ports {0 1 2 3 4 5}
set scan_chain_limit 1000

# REPORTS
# The rank of a register is read from its name: the rank number of a stage
# bank, the start rank of a delay line plus the index of its bank, or for a
# delay ring the start rank of its entries and the rank of its last bank.
# Paths into rank N are the logic of stage N - 1.
set rank_rules {
  {^(?:slot_|u_slot\.|atom_valid|u_atom\.)}              1
  {\.u_rank(\d+)\.}                                      0
  {^u_(?:displacement|charge_product)\.g_entry\[}       4
  {^u_displacement\.u_last\.}                           15
  {^u_charge_product\.u_last\.}                         13
  {^u_(?:displacement|charge_product)\.slot\[}          control
  {^u_kernel\.u_(?:offset|segment_c1)\.g_rank\[(\d+)\]}  8
  {^u_kernel\.u_segment_c0\.g_rank\[(\d+)\]}             9
  {^u_kernel\.u_first\.u_partial\.}                      8
  {^u_kernel\.u_first\.u_addend\.}                     9
  {^u_kernel\.u_first\.u_result\.}                       10
  {^u_kernel\.u_second\.u_partial\.}                     11
  {^u_kernel\.u_second\.u_addend\.}                    12
  {^u_kernel\.u_second\.u_result\.}                      13
  {^u_force\.(?:accumulator|pp_dirty|u_pp\.)}            18
  {^u_table\.}                                           config
  {^(?:live|clear|readout)\[}                            control
  {^pt_out}                                              pass
}

# SPARE CELLS
# Every cell must lie within 20 um of a group of spares. Cells are binned at
# 2 um and reached within 17.5 um, which leaves 2.5 um for the bins and for
# the cells that repair adds later.
set spare_bin 2
set spare_radius 17.5

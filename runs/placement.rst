First placement of both levels
==============================

Both levels were placed at full size at 943 ps, with scan flops swapped in,
clock gates in the netlist, 5% derates and 30 ps of setup uncertainty, on
estimated parasitics and ideal clocks. The figures are from the flow's
placement reports of the landing checks at commit 9ff1e82. The unit was placed
on the views of the placed tile.

========================== ============ ============
figure                     ``lrf_tile`` ``lrf_unit``
========================== ============ ============
worst setup slack at SS    −2.9 ps      −11.6 ps
total negative slack       −2.9 ps      −21.1 ps
worst hold slack at FF     +10.3 ps     +1.8 ps
standard cells             14,454       17,400
SLVT share                 12.6%        11.5%
die                        59.5 x 79.9  583.7 x 189.0 um
utilization at floorplan   57.6%        (tiles and SRAMs)
========================== ============ ============

Both levels are within the 47 ps (5% of the period) that this step allows.

Tile
----

The tile's worst stage is the charge product (rank 2). Rank 8, the first
partial product of t times c2, is next at +5.2 ps, because the 18 bits of t
fan out across the multiplier. An earlier placement, before the tile read c1
and c0 one stage ahead of their additions, had the f_i accumulate at −10.9 ps,
and the table read and saturating add had shared a cycle.

========== ======= =========== =====================================
rank       ends    worst (ps)  worst endpoint
========== ======= =========== =====================================
1          259     206.9       ``slot_load``
2          73      −2.9        ``u_charge.u_rank2.q[20]``
3          66      117.9       ``u_charge.u_rank3.q[13]``
4          198     27.0        ``u_distance.u_rank4.q[30]``
5          153     64.8        ``u_distance.u_rank5.q[57]``
6          98      23.4        ``u_distance.u_rank6.q[30]``
7          106     380.0       ``u_kernel.u_rank7.q[11]``
8          134     5.2         ``u_kernel.u_first.u_partial.q[18]``
9          121     31.2        ``u_kernel.u_first.u_addend.q[10]``
10         106     51.8        ``u_kernel.u_first.u_result.q[5]``
11         116     9.2         ``u_kernel.u_second.u_partial.q[45]``
12         107     35.0        ``u_kernel.u_second.u_addend.q[18]``
13         84      52.5        ``u_kernel.u_second.u_result.q[11]``
14         93      12.9        ``u_force.u_rank14.q[18]``
15         66      23.2        ``u_force.u_rank15.q[16]``
16         132     10.0        ``u_force.u_rank16.q[105]``
17         54      17.5        ``u_force.u_rank17.q[17]``
18         193     25.8        ``u_force.accumulator[95]``
config     1761    603.8       ``u_table.g_row[14].u_row.q[7]``
control    48      136.7       ``live[7]``
pass       132     276.8       ``pt_out[82]``
========== ======= =========== =====================================

Unit
----

The unit's worst path is a scan link in mode func: the stitch cuts the top's
chains in vertical strips, so chain 101 ends about 500 um from its west-edge
port. The spine's column adders come next at −9.5 ps, from a tile's
``pp_data`` pin into ``column_sum``. Placement repair added 378 buffers and
left no slew, capacitance or fanout violation.

========== ======= =========== =====================================
block      ends    worst (ps)  worst endpoint
========== ======= =========== =====================================
spine      1716    −9.5        ``u_spine.column_sum[31]``
front end  491     16.7        ``u_front_end.atom_count[1]``
banks      561     26.4        ``u_force_banks.write_sum[63]``
sequencer  326     85.5        ``u_sequencer.slot_data[125]``
reset      2       381.0       ``reset_n``
export     345     322.1       ``u_export.count[1]``
position   1       681.7       ``u_position_memory.read_odd``
========== ======= =========== =====================================

Not checked at this step: the clock trees, routing, extracted parasitics and
the FF corner with a built tree. The tile's placed views carry ideal clocks, so
the unit's paths into and out of the tiles are judged without their insertion
delay.

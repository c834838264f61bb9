Tile IR drop and the grid pitch
===============================

The tile's static drop is the only check left open at sign-off. The tile
draws 11.17 mW in its workload (about 2.5 uW/um² over the core), fed over its
seven M6 straps of each supply. The specification's share inside a tile is
1.0% of 0.7 V, which is 7 mV.

::

  fail drop/VDD: 1.6364 % (at most 1), 11.5 mV at input437 (31.671, 78.03)
  fail drop/VSS: 1.6617 % (at most 1), 11.6 mV at u_slot.q[118]$_DFF_P_ (31.725, 78.3)

The M5 and M6 straps stand 10.8 um apart from y = 4.0 um, so the last M6
pair ends at 69.1 um and the top 9.7 um of the core, under the spine pins and
their port buffers, is fed along M5 alone. The drop is worst there, but the
middle of the tile is also over 7 mV, so a strap near the edge would not be
enough. The pdn stage's settings estimate under 2 mV at about 4 uA/um².

We repeated the whole flow in a scratch folder at commit 7181b90 with the
M5 and M6 pitch halved to 5.4 um in a copy of the tile's grid settings, and
ran ``--only power,ir`` on it. Timing was unchanged within 0.2 ps and the
cell area within 2 um². The bands below are the worst VDD drop of the cells in
each band, from that run and from the first full sign-off.

============== ====================== ======================
band of y      drop, 10.8 um pitch    drop, 5.4 um pitch
============== ====================== ======================
0 to 10 um     4.9 mV                 1.1 mV
20 to 30 um    3.4 mV                 2.5 mV
50 to 60 um    7.6 mV                 2.1 mV
70 to 80 um    11.4 mV                2.4 mV
whole tile     1.64% (VDD)            0.35% (VDD)
               1.66% (VSS)            0.37% (VSS)
============== ====================== ======================

The grid belongs to the pdn stage, which was not changed here. Both items
stand in ``signoff/pending`` until it is. A 5.4 um pitch takes 11% of M6
and 4% of M5 for the straps, against 5% and 2% now. The drop was not tried
with the top's own grid above the tile, and the top's share of 2.0% is
separate.

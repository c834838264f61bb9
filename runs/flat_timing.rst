Flat timing of the whole unit
=============================

Sign-off times the unit with the tiles as Liberty views, so it leaves out the
paths inside the tiles and sees the tile's boundary only through its model.
The project's flat timing check (``make LEVEL=lrf_unit check-flat``) reads the
routed netlists of both levels, links the unit, and reads the unit's SPEF and
the tile's SPEF under each of the sixteen tile instances, one mode and corner
a session, with the unit's constraints and a propagated clock.

We ran it on the layouts that went through sign-off: the tile at commit
1e54cd1 and the unit at commit 70d87d3 (a copy of that unit's netlist and
SPEF, taken before the unit was rebuilt for its power grid fix).

====== ======= ================= ================
mode   corner  worst setup       worst hold
====== ======= ================= ================
func   SS      +4.6 ps           +22.9 ps
func   FF      +206.1 ps         +7.3 ps
shift  SS      +4,495.0 ps       +22.9 ps
shift  FF      +4,708.3 ps       +7.3 ps
====== ======= ================= ================

The worst setup path runs from a tile's ``pp_data`` register
(``gen_column[3].u_tile_south/u_force.u_pp``) into the spine's column sum.
Sign-off, with the tile as a model, reads the unit's worst setup as
+13.3 ps, so the flat view costs about 9 ps on that boundary. The worst hold
path at FF lies inside a tile, between two rows of the coefficient table, at
+7.3 ps, the same as the tile alone. No endpoint is unconstrained.

The check is seen to fail with every cell made 40% slower
(``make LEVEL=lrf_unit check-flat-faults``: setup −372.4 ps).

Not checked here: the flat view at TT, and crosstalk, which no limit asks for.

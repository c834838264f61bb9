Flat timing of the whole unit
=============================

Sign-off times the unit with the tiles as Liberty views, so it leaves out the
paths inside the tiles and sees the tile's boundary only through its model.
The project's flat timing check (``make LEVEL=lrf_unit check-flat``) reads the
routed netlists of both levels, links the unit, and reads the unit's SPEF and
the tile's SPEF under each of the sixteen tile instances, one mode and corner
a session, with the unit's constraints and a propagated clock.

The figures below are from ``make signoff`` on a clean checkout of commit
89ceb0b (*Sign-off from a clean checkout*), which runs this check on the
layouts that it has just signed off at both levels.

====== ======= ================= ================
mode   corner  worst setup       worst hold
====== ======= ================= ================
func   SS      +19.4 ps          +19.3 ps
func   FF      +210.0 ps         +3.4 ps
shift  SS      +4,542.9 ps       +19.3 ps
shift  FF      +4,734.5 ps       +3.4 ps
====== ======= ================= ================

The worst setup path runs from the import port ``imp_data[35]`` into
``u_front_end.frame_error``, the same kind of path that sign-off reads as
the unit's worst, at +37.6 ps there. The worst hold path at FF runs from
``pt_in[207]`` into the pass-through register ``pt_out[75]`` of
``gen_column[0].u_tile_north``, at +3.4 ps, where sign-off, which sees the
tile's port through its Liberty view, reads +6.3 ps or more. The flat view
therefore costs about 3 ps of hold at that port. No endpoint is
unconstrained.

The tile's Liberty view is held against flat timing this way: the same
unit layout is timed once with the tiles as Liberty (sign-off) and once with
their netlists and SPEF (this check), and the worst setup and hold of the
two are compared above. The paths inside a tile are timed only here.

Earlier, on the tile of commit 1e54cd1 with the unit of 70d87d3, before the
unit's clock tree was rebuilt with stronger buffers (*Unit clock tree and
hold repair*), this check read +4.6 ps setup at SS and +7.3 ps hold at FF,
with the worst setup path from a tile's ``pp_data`` into the spine's column
sum.

The check is seen to fail with every cell made 40% slower
(``make LEVEL=lrf_unit check-flat-faults``: setup −372.4 ps).

Not checked here: the flat view at TT, and crosstalk, which no limit asks for.

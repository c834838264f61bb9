Forcing and proof in the metal-only ECO stage
=============================================

The ECO stage finds the changed logic by simulating the finished base
netlist and the netlist of the changed RTL on 2,048 patterns, with every
register and input random, and treats two nets as equal when their values
agree on every pattern. A state that random patterns almost never reach is
invisible to it. Release 1.3's error causes set bit 124 when an atom is
accepted while ``atom_count`` is 512, which random patterns give on about two
patterns in 2,048, and never together with an accepted atom. The patch then
read that compare as a constant 0, wired ``cause_full`` to its tie, and
passed its own self-check, which uses random patterns too.

We changed the stage in two ways:

- The patch finder can hold named register buses at a rare value on a share
  of the patterns (``--force NAME=VALUE``, repeatable, a quarter of the
  patterns by default), in both netlists alike and in its self-check. Of the
  forced patterns, three in four take the value with one bit flipped, so a
  compare that leaves a bit out is seen as well as the compare itself. Each
  level names its rare states in ``ECO_FORCE_<level>``. The unit forces a
  full frame and an empty walk:
  ``u_front_end.atom_count=512 u_sequencer.remaining=0``.
- Every round of the stage writes the netlist of the edited layout
  (``flow/eco_netlist.tcl``, without scan outputs, taps and fill) and proves
  it equal to ``ECO_NEW`` before anything is routed (``prove_eco`` in
  ``tools/tools.mk``). A difference, no answer or a check that did not run
  stops the stage with ``FAIL metal ECO proof``. The verdicts are kept in
  ``reports/eco_proof.txt``.

The proof compares two netlists. The reference is written from ``ECO_NEW``
with its scan outputs removed, and the synthesis stages beside it guide the
search, as in the level's own equivalence job, with ``scan_en`` held at 0.
It needs a reset of three ticks (``rst_n`` = 0). Without it the proof of the
error causes ended with no answer after 80 s, because a spare flop shares no
name with the new register that it stands for. As a control, the finished
1.2 unit was proven equal to its own synthesized netlist in 9 s.

Every round is proven, not the first alone. A later round adds spare delay
cells for hold and starts again from the base, so the edits that ship are
the last round's, and a delay cell wired to the wrong pin would change the
function as surely as a wrong patch. The first round's proof stops a wrong
patch before any routing. At the unit a proof takes about a minute, more
than the round's routing, finish and hold together, and we accept that.

Runs
----

All runs are on release 1.2's finished unit (``build/base/lrf_unit``) with
the netlist synthesized from 1.3's error causes, ``THREADS=4``. The two
netlists that the runs used, one synthesized in the project copy beside the
tile and one in the check's copy, are identical byte for byte.

The change adds eight registers at the front end, and only four spare flops
lie within 40 um of it. At the unit's reach of 40 um the patch stops on the
fifth ("no free flop spare within 40 um of (12.79, 74.34) um for new register
u_front_end.error_causes[0]", the nearest 42.96 um away), with forcing or
without. It also stopped at 45, 50, 60 and 70 um, since each flop takes the
nearest free one in turn. Every run below uses a reach of 80 um
(``ECO_REACH_lrf_unit=80``).

================================ ========== ============ ========= ================================
forcing                          spares     touched nets proof     proof's verdict
================================ ========== ============ ========= ================================
none                             32         57           54, 65 s  differs at ``exp_data[126]``,
                                                                   frame 744
``atom_count=512``               36         67           60 s      differs at ``exp_data[125]``,
                                                                   frame 586
``remaining=0``                  32         56           521 s     no answer, the search's share
                                                                   of the budget used up
both (the unit's setting)        36         66           61 s      equal
================================ ========== ============ ========= ================================

Every patch passed its self-check on 8,659 endpoints. Without forcing, the
patch has two faults. ``cause_full`` is wired to the tie, and the ``reset_n``
term of ``error_causes[2]`` comes from a base net that equals ``reset_n``
unless the sequencer's 27-bit ``remaining`` mask is empty, which random
patterns never give. Forcing the atom count alone mends the first, but the
same kind of net then feeds ``error_causes[1]``. Forcing the walk alone
leaves the tied ``cause_full`` only, whose difference shows after 513
accepted atoms, and the checker gave no answer in 521 s. The stage then
stops as undecided, not as a difference. The difference that the proof
reports without forcing is therefore the ``reset_n`` fault at bit 126, and
bit 124 alone was not decided. Forcing both gives a patch that is proven
equal.

In an earlier form the forced patterns held the value exactly. The patch
then rebuilt ``cause_full``'s compare from two base nets that leave out
``atom_count[8]``, since a count of 768 never came up, so the forced
patterns now also take the value's one-bit neighbours.

The whole stage with the unit's forcing
---------------------------------------

``make LEVEL=lrf_unit THREADS=4 metal-eco ECO_REACH_lrf_unit=80
ECO_BASE_DIR=build/base/lrf_unit ECO_NEW=.../1_synth.v
ECO_DIR=build/eco_causes`` passed in 234 s, with 1.2 GB at most.

- The patch took 10 s and uses 36 spares: 8 flops, 11 AND2, 5 inverters,
  3 NOR2, 3 AO21, 2 NAND2 and 4 buffers, three of them for the changed ports.
  The farthest flop is 72.6 um from its place and the farthest gate 79.9 um.
- The first round's edits were proven equal in 61 s. They touched 62 nets
  and removed four, the old nets of ``exp_data[127:124]``.
- Two ends missed the routed hold margin at FF: ``cause_atom`` at
  ``spare_g29_flop/D`` by 2.3 ps and ``cause_other`` at ``spare_g28_flop/D``
  by 21.5 ps. The second round added ``spare_g29_hb2`` and
  ``spare_g28_hb4``, was proven equal in 65 s, touched 64 nets and needed no
  further delay cell. In all 38 spares are used.
- The router laid 2,770 um of new wire (M2 327 um, M3 1,810 um, M4 631 um)
  with no marker, and the held layout compared unchanged.

======================================= ============ ============
figure (flow timing)                    base         ECO
======================================= ============ ============
worst setup at SS                       +24.7 ps     +24.2 ps
worst hold at FF                        +8.9 ps      +8.9 ps
ECO's own ends, setup                                +55.3 ps
ECO's own ends, hold                                 +10.7 ps
cells                                   20,504       20,504
======================================= ============ ============

The ECO's worst setup end is ``u_front_end.atom_count[8]`` through a touched
net, and its worst hold end is ``cause_first`` at ``spare_g23_flop/D``.
``make check-spares`` on the ECO's DEF passed with 38 spares used.

The failing run
---------------

``make check-eco-force-off`` runs the same stage on the same inputs with the
patch's forcing off (``tests/cases/eco_force``). It passes only if the patch
passes its self-check, the stage stops with the proof's own message and
nothing was routed. On the committed files it took 127 s, of which the
stage took 68 s (149 s and 79 s in a first run)::

    PASS eco patch: 4 changed endpoints, 8 new registers, 32 spares, 57 touched nets
    caught the error causes without forcing: FAIL metal ECO proof: the edited
    netlist differs from the new netlist (...), 54 s, stage 68 s

The reason in parentheses is the checker's, which names ``exp_data[126]``
and the 744th frame of its trace.

With the unit's own forcing in the checked run (``ECO_FORCE_CHECKED``), the
stage passed the proof and the check failed, as it must ("FAIL ECO
forcing: the stage passed the error causes", 250 s). That stage gave the
same DEF as the run above, byte for byte, with proofs of 48 s and 49 s.
With the walk alone forced the check failed too, since the stage stopped as
undecided ("the stage stopped for another reason", 593 s).

What was not checked
--------------------

- Two touched nets were routed above M4 although the stage routes on M2 to
  M4: ``scan_link_22804`` (the QN of ``spare_g29_flop``, on M5 to M7 with
  vias up to V6) and ``eco_net_17`` (on M5). The stage's list of held layers
  still names V6 and M7, so a frozen check that holds them would fail. The
  ECO was not signed off.
- The scan check was not run on the ECO's netlist, and no simulation of the
  ECO was run.
- The reach of 80 um is twice the unit's bound. A change that adds as many
  registers in one place needs it, or a base with more spare flops there.
- The forcing names the unit's rare states by hand. A base net that equals
  another except in a state that nobody named is still taken, and only the
  proof stops it.
- ``tests/cases/eco_force/causes.patch`` is written against release 1.2's
  RTL, so the check fails once 1.3's RTL is in the tree.

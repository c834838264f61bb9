Error causes (release 1.3)
==========================

Release 1.3 carries the causes of a frame's errors in bits [127:124] of the
export record (*Omeyocan-LRF interface*, section Error causes). It is made in
metal on release 1.2's unit, so 1.2's sources stay in the tree and the change
is kept here as patches for a copy of the project.

====================== ======================================================
file                   content
====================== ======================================================
``rtl.patch``          front end, export and unit top
``model.patch``        the reference model's causes and two model tests
``tests.patch``        the ``causes`` case, the bench's checks of the bits
                       and its run list
``error_causes.toml``  the sign-off configuration ``lrf_unit-error_causes``:
                       the locked unit limits, the ECO's layout against the
                       netlist synthesized from the changed RTL, a frozen
                       table on 1.2's finished unit, and the targets of the
                       change as goals
``cases.rst``          the directed cases and the bench's checks
====================== ======================================================

``make eco-change`` copies the tracked files to ``build/eco/error_causes``,
applies the patches, writes the vectors again from the changed model,
synthesizes the unit there and carries the change out with ``make
metal-eco`` on this build's finished unit (``build/ECO`` in the copy). It
then runs the project's scan, spare, SLVT, latency and four-state checks,
the sign-off command, the hold buffer and IR share checks and flat timing.
``make signoff`` runs it beside the unit's own sign-off, and ``make
handoff`` takes the unit's views from it. The frozen layers are those that
the ECO holds, and the stage stops when it changes one of them.

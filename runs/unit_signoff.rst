Unit sign-off
=============

The unit was signed off with ``signoff run signoff/lrf_unit.toml -j 4
--record`` on the layout of *Unit from placement to GDS*, with the tile's
final views and GDS. Three whole runs decided the layout. The last passed.

========= ======== ==================================== =========================
run       commit   verdict                              failed
========= ======== ==================================== =========================
first     7f3ecf5  stopped after 47 minutes             structure, lvs, ir
second    70d87d3  SIGNOFF FAIL                         drc
third     da7dbf0  SIGNOFF PASS                         nothing
========= ======== ==================================== =========================

First run
---------

A run at 780d88c had stopped within two minutes, because a cell and a net
both named ``clock_sram_0`` stopped the netlist reader of rtl, structure,
crossings and equiv. The nets of the clock taps and SRAM buffers now take
names of their own. In the first whole run three checks failed, and we
stopped it before drc ended.

::

  fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": exp_data[112], ...
  fail gds/wires: 12288 wires, vias or pins of the database are missing from the GDS: on M4 at 66.612 175.842 um, ...
  fail drop/VSS: 4.1969 % (at most 2), 29.4 mV at u_position_memory.u_position_even.u_macro (24.56, 43.176)

Bits 127 to 112 of an export record are zero by the interface, so they are
now listed under ``[[allow]]``. The GDS merge took the tile's vias over by
name, and the tile's ``VIA45_1_2_58_58`` has less M4 than the unit's, so the
unit's SRAM straps lost their landing metal. A block's vias are now renamed
under the block before the merge. The drop is described under *Supply grid*
in *Unit from placement to GDS*: the grid was widened, and that run had not
counted the tiles, whose own run was being made again.

Second run
----------

All but drc passed, on 23,779 markers of one rule in the core grid's M2 to M7
via stacks.

::

  fail rule/V6.S.1-2-3: 23779 of 'Min. spacing between V6 : 45nm' at (46.85, 138.78) in lrf_unit, ...

The stacks now take a 78 nm cut pitch. No other rule failed, and 239,773
markers lay in 14 rules that stock blocks break too, which are not judged.

Third run
---------

The run took 72 minutes on ``-j 4``, most of them in drc, at 8.0 GB for its
largest process. It passed 29 checks. The excerpt of its printout is
``lrf_unit_signoff.txt``.

=============== ========== ========== ==========
mode, corner    SS         TT         FF
=============== ========== ========== ==========
func setup      +14.6 ps   +149.6 ps  +206.7 ps
func hold       +23.4 ps   +12.0 ps   +6.6 ps
shift setup     +4,561 ps  +4,677 ps  +4,734 ps
shift hold      +23.4 ps   +12.0 ps   +6.6 ps
mean clock      441.3 ps   333.9 ps   272.3 ps
=============== ========== ========== ==========

The mean clock arrival at the top's registers is the unit's insertion delay,
by which the chip must deliver ``clk`` early. Its other figures are:

- port registers within 6.1 ps of the mean, against 47 ps, and clock slew at
  TT 26.0 ps, against 60 ps,
- static drop of 1.20% on VDD (8.4 mV, at a tile of column 3) and 1.42% on
  VSS (9.9 mV, at the west edge), against 2.0%, with 226.6 mW, of which
  each tile counts with the 11.19 mW of its own run,
- no router marker, no marker in the judged rules of the deck, and LVS clean
  on 29,354 nets and 1,001 ports,
- cell area 3,278 um² without taps and fillers, 24,002 placed cells, and
  230,382 cells over both levels,
- ``levels`` passed on the tile's own PASS at the same GDS and RTL.

Flat timing of both levels' netlists and parasitics (``make LEVEL=lrf_unit
check-flat``) read +7.4 ps of setup at SS and +5.4 ps of hold at FF in mode
func, against +14.6 and +6.6 ps for the unit on the tile's Liberty.

Not checked
-----------

- The deck ran on 225 of the die's 1,121 windows of 10 um.
- The SRAMs have typical views only, so every path through them and their
  power are estimates. Sign-off adds the specification's SRAM power
  (3, 2 and 1.2 mW) to what their Liberty already draws, so the SRAMs count
  4.2 to 6.1 mW each.
- Equivalence and the RTL check compare only with ``scan_en`` at 0.

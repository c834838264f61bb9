Omeyocan-LRF interface
======================

The unit is seen from outside through two valid/ready streams, a pass-through
segment of the chip network, a sticky error flag, one clock, a synchronous
reset and the scan ports. This document defines everything that is visible at
the ports of ``lrf_unit`` and of ``lrf_tile``, and the outcome wherever two
requests meet on one address or resource. The arithmetic and the frame
schedule are in *Omeyocan-LRF specification*.

Ports
-----

``lrf_unit``:

============ ==== ============ =================== ========================
port         dir  width        edge                budget outside the unit
============ ==== ============ =================== ========================
clk          in   1            west
rst_n        in   1            west
scan_en      in   1            west
imp_valid    in   1            west                470 ps
imp_data     in   128          west                470 ps
imp_type     in   2            west                470 ps
imp_ready    out  1            west                470 ps
exp_valid    out  1            west                380 ps
exp_data     out  128          west                380 ps
exp_last     out  1            west                380 ps
exp_ready    in   1            west                380 ps
pt_in        in   264          west                425 ps
pt_out       out  264          east                425 ps
frame_error  out  1            west                470 ps
scan_in      in   6*TILES + 6  north, south, west  half the period in shift
scan_out     out  6*TILES + 6  north, south, west  half the period in shift
============ ==== ============ =================== ========================

Scan bits ``6k`` to ``6k + 5`` belong to tile k and sit on the north or south
edge beside it. The top's own chains are the last six bits and sit on the west
edge.

``lrf_tile``:

============= ====== ====== ==========================
port          dir    width  edge
============= ====== ====== ==========================
clk           in     1      spine
rst_n         in     1      spine
scan_en       in     1      spine
jb_kind       in     2      spine
jb_data       in     128    spine
jb_sel        in     1      spine
pp_data       out    96     spine
pt_in         in     132    west
pt_out        out    132    east
scan_in       in     6      outer
scan_out      out    6      outer
============= ====== ====== ==========================

Port budgets count from the mean clock arrival at the unit's registers. In
mode ``shift`` every port has half the 10 ns period, and in mode ``func`` the
scan ports have 470 ps like the other ports without a budget above. The tile's
budgets follow from the spine timing and stand in its constraints.

Handshakes
----------

A word moves on a stream in every cycle in which its valid and ready are both
high at the rising edge of ``clk``. Once ``exp_valid`` is high, ``exp_valid``,
``exp_data`` and ``exp_last`` hold until ``exp_ready`` is high. ``exp_last`` is
low whenever ``exp_valid`` is low. ``imp_ready`` is high in every cycle of the
load phase and in no other, and the source may raise or drop ``imp_valid`` in
any cycle.

Import
------

Import words are accepted on ``imp_valid`` and ``imp_ready``. ``imp_type``
gives the kind of word.

=========== =========================================================
imp_type    word
=========== =========================================================
0           atom record
1           atom record, the last of the frame
2           configuration word
3           reserved: the word is dropped and ``frame_error`` is set
=========== =========================================================

An atom record and a position memory entry have the same layout.

============ ======= ======================
bits         field   format
============ ======= ======================
[31:0]       x       coordinate
[63:32]      y       coordinate
[95:64]      z       coordinate
[111:96]     q       charge
[127:112]    id      atom ID
============ ======= ======================

A configuration word is applied to every tile, and takes effect for the
compute phase of the frame in which it arrives, wherever it stands in the load
phase. Its kind is in bits [127:124].

==== ================ ========================================================
kind content          fields
==== ================ ========================================================
0    coefficients     [116] set (0 isotropic periodic sum, 1 damped shifted
                      force), [115:112] segment, [17:0] c0, [35:18] c1,
                      [53:36] c2
1    cutoff           [31:0] r\ :sub:`c`\ :sup:`2`. A value above 1,073,676,289
                      is clamped to it and sets ``frame_error``
2    kernel select    [0] set
==== ================ ========================================================

Any other kind is dropped and sets ``frame_error``. Bits not named are ignored.
Configuration is kept across frames and across a reset. It is undefined after
power-up, so it must be loaded before the first frame.

Export
------

For each stored atom, in address order, one record is sent.

============ ======================
bits         field
============ ======================
[31:0]       fx
[63:32]      fy
[95:64]      fz
[111:96]     atom ID
[123:112]    zero
[127:124]    error causes of the frame (release 1.3; zero in 1.2 and earlier)
============ ======================

``exp_last`` is high with the record of address N − 1. Each force entry is
written back to zero as it is read, so the banks start the next frame clear.

- The first record is offered in the (C + 35)th cycle after the edge that
  accepts the frame's last word, where C counts the cycles from the compute
  phase's first slot to its last, idle cycles included (*Omeyocan-LRF
  specification*, Compute).
- Records are offered in consecutive cycles while ``exp_ready`` is high.
- The next frame's load phase starts with the cycle after the edge that takes
  the last record, and ``imp_ready`` is high from that cycle.

Errors
------

``frame_error`` is set by any of these, in the cycle after the word is
accepted:

- an atom that arrives when 512 atoms of the frame are stored. A dropped atom
  takes no address, and the 512 limit counts stored atoms (*Omeyocan-LRF
  specification*, Load),
- an atom whose cell is lower than the previous stored atom's,
- a cutoff above 1,073,676,289, which is clamped,
- a reserved ``imp_type`` or an unknown configuration kind.

It stays set until the first word of the next frame is accepted, which clears
it unless that word is itself in error, and a reset clears it.

Error causes
~~~~~~~~~~~~

From release 1.3, bits [127:124] of every export record tell which of these
causes were seen while the frame was loaded, one bit each. Releases 1.2 and
earlier drive the four bits zero.

===== ==================================================================
bit   cause
===== ==================================================================
124   an atom beyond the 512th stored atom of the frame, which is dropped
125   an atom whose cell is lower than the previous stored atom's, which is
      dropped
126   a cutoff above 1,073,676,289, which is clamped
127   a reserved ``imp_type``, or a configuration word of unknown kind
===== ==================================================================

- A cause bit is set one cycle after ``frame_error`` would be set by the same
  word, so two cycles after the word is accepted. An atom beyond the 512th
  sets bit 124 alone, whatever its cell.
- The bits clear one cycle after ``frame_error`` clears: the first word of the
  next frame leaves exactly its own causes (none if it is in order), and later
  words of the frame add theirs. A reset clears all four in the cycle in
  which it clears ``frame_error``, the second after ``rst_n`` is first
  sampled low, so a word accepted in the cycle in which ``rst_n`` is first
  sampled low leaves no cause.
- In mode ``func``, from the third cycle after ``rst_n`` is first sampled low
  until the next scan shift, the OR of the four bits equals ``frame_error`` of
  the cycle before, except in the first two cycles of each later reset. After power-up or a scan shift, and until that cycle of
  the next reset, the bits are unknown like any other register.
- No word is accepted from the last atom of a frame until the frame's last
  record has been taken, so the bits are the same in every record of a frame
  and hold over an ``exp_ready`` stall like the rest of the record.

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly ``TILES/2`` cycles (8 at 16
tiles), in every cycle of mode ``func``, reset included. ``pt_in[263:132]``
crosses the north row and ``pt_in[131:0]`` the south row. There is no
handshake.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 16
cycles of mode ``func``. It is registered at the top and passed to the tiles
through one more register. From the first cycle of the registered reset,
``imp_ready`` and ``exp_valid`` are forced low, so no handshake completes while
the logic behind either port is in reset. A transfer in the cycle in which
``rst_n`` is first sampled low completes on the port and is then discarded with
the frame.

A reset abandons the frame in progress, empties every tile, clears
``frame_error`` (low from the second cycle after ``rst_n`` is first sampled
low) and, once ``rst_n`` is sampled high, runs the clear walk of the force
banks. In the first cycle, ``frame_error`` still shows a word accepted at the
edge that first samples ``rst_n`` low. Configuration already in the
tiles and the pass-through registers are unchanged. A configuration word
accepted less than two cycles before ``rst_n`` is first sampled low is still
in the spine and is lost. ``imp_ready`` rises at most 300
cycles after ``rst_n`` is sampled high, and the first word offered is then
accepted.

The control outputs (``imp_ready``, ``exp_valid``, ``exp_last``,
``frame_error``) and ``scan_out`` are known from the second cycle after
``rst_n`` is first sampled low, whatever the state at power-up. From release
1.3, the error causes in ``exp_data[127:124]`` are zero from the second cycle.

Scan
----

``scan_en`` is 0 in mode ``func`` and 1 in mode ``shift``. In shift mode each
chain moves one bit a cycle from its ``scan_in`` bit to its ``scan_out`` bit,
with at most 1,000 flops a chain. The ASAP7 scan flops have an inverting
output, so a chain of odd length inverts the data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a pair slot and an exchange slot on one force address
     - both sums are added into the entry, in either order, and the result is
       the same, because the sums wrap
   * - a read of a force address whose write is still in flight
     - the read takes the in-flight sum by forwarding, so no contribution is
       lost
   * - a read and a write of one force bank in one cycle
     - never happens, because the sequencer holds back the read's slot by one
       cycle and the write goes first
   * - two configuration words for one table row, cutoff or select in one
       load phase
     - the later word wins
   * - a configuration word against a frame
     - configuration is accepted only in the load phase and applies to the
       compute phase of that frame, wherever the word stands among the atoms
   * - reset against an import or export handshake
     - a handshake in the cycle in which ``rst_n`` is first sampled low
       completes and is discarded with the frame. No handshake completes after
       that until the reset has ended and the clear walk is done
   * - export back-pressure against the clear of a force entry
     - an entry is cleared when it is read into the export buffer, whether or
       not ``exp_ready`` is high. Every record is delivered once, in order, and
       a reset during export clears every entry again
   * - ``frame_error`` set and cleared in one cycle
     - the first word of a frame clears the flag unless the word itself is in
       error, in which case the flag stays set
   * - reset against pass-through traffic
     - none, because the pass-through registers have no reset

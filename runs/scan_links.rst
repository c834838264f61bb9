Shorter scan links in the tile
==============================

The clock tree stage stitches the tile's six scan chains again once the tree
stands (``flow/scan_order.tcl``), so that hold repair has few scan links to
pad. In 1.1 the chains followed the tree leaf by leaf. That took the tile's
hold buffers from 1,723 to 33, but the links grew from 4,874 um, as stitched
by location after global placement, to 12,742 um. Every link shares its net
with the launching flop's functional loads, so the extra wire switches with
the data and took back part of the power that the buffers had saved.

Both runs below went from the same placement to global route on 4 threads.
Link lengths are the sum of Manhattan distances between neighbouring flop
centres and the ports (line ``all`` of ``6_1_scan.txt``). Hold buffers are
the repair's delay cells in the global-routed layout, counted per stage from
the repair's own totals in the logs and traced through the layout's nets to
the pins they end at.

Cause
-----

We split s0's links by kind on the clock tree stage's layout, leaving out
the 55 links that run through the repair's buffers:

- 3,832 links inside a leaf made 7,787 um, 2.0 um a link, against 1.2 um for
  the order by location. A leaf of the tile holds up to 32 flops over a patch
  up to 25 um long, and the patches of neighbouring leaves lie among each
  other. Of each flop's four nearest flops, 42% share its leaf. A walk that
  keeps to one leaf therefore steps over the flops of the others.
- 207 links between leaves made 3,728 um, 18 um a link, where a branch's
  children were visited by arrival alone.

A 2-opt pass inside each leaf and a nearest-first order of siblings, both
modelled on the dumped positions, still left about 9,200 um, since the
walk inside the leaves stays at 2 um a link. Shorter chains must cross
between leaves. Such a link pays the derates on the clock below the node
where the two paths part: at FF the early and late arrivals drift apart by
3.5 ps at the root's output, 10 ps at the third level and 15.5 ps at a flop.
A walk by location alone crosses between top-level branches, where a link
loses up to 12 ps of hold.

Fix
---

The script now:

- groups leaves under the highest node of their path whose clock arrives no
  more than 40 ps before the leaf's flops. On the tile these are the 25 nodes
  of the tree's third level, two of them clock gates. Below them the early
  and late arrivals of a flop drift apart by 6 ps at the median and 7.7 ps at
  most;
- orders the groups by the tree, each branch's children from the latest to
  the earliest, and takes siblings whose mean arrivals lie within 5 ps of the
  latest nearest first;
- foresees each link's hold slack. A flop's clearance is its link's hold
  slack as stitched by location, less that link's clock skew (launch early
  and capture late, each counted from the node where the paths part), and a
  new link's slack is the clearance plus the new skew. In a scratch session
  of the stage, the slack read after the new stitch, before repair, was
  0.5 ps above the forecast on average, with a standard deviation of 1.3 ps
  over the 4,094 links;
- prices a link by its length, plus 1 um for each ps by which the forecast
  falls short of the repair's margin (8 ps on the tile) plus 1 ps. A delay
  cell HB1xp67 pads about 13 ps at FF, so a link one cell short costs about
  13 um more;
- walks each group taking the cheapest flop next, then reverses stretches and
  moves single flops while that lowers the price, the links into the next
  group included. With reversals of up to 30 flops alone, stragglers left by
  the first walk stayed up to 79 um from their neighbours (7,461 um in all).
  Reversals over the whole group and single moves bring the longest link
  down to 28 um.

The cut into six pieces of equal length, the ports, the limit of 1,000
flops, the check that no other input changes its source and the SDFH-only
check are as before. The new order takes about 17 s.

Before and after
----------------

``6_1_scan.txt`` of s1:

.. code-block:: text

   chain   flops    before_um     after_um
   0         683        700.6       1150.9
   1         684        782.8        936.3
   2         683        892.5       1559.6
   3         683        848.8       1079.5
   4         684        862.3       1228.7
   5         683        787.3        997.1
   all      4100       4874.3       6952.0

   links foreseen under the hold margin: 52

==================================== =============== ===============
figure                               s0 (5540817)    s1 (efa37ed)
==================================== =============== ===============
scan links                           12,742 um       6,952 um
hold buffers, clock tree stage       32              69
hold buffers, global route stage     1               32
hold buffers in the layout           33              101
of which end at SI / at D            5 / 28          72 / 29
worst setup at SS (flow)             +29.9 ps        +31.8 ps
worst hold at FF (flow)              +8.1 ps         +8.0 ps
worst shift-mode hold at FF (flow)   +8.1 ps         +8.0 ps
cells                                14,818          14,904
standard-cell area                   2,777 um²       2,786 um²
SLVT share                           15.2%           13.8%
global route wire                    105,399 um      99,936 um
==================================== =============== ===============

s0 is the branch as it came, with only the buffer sweep changed to use
``load_count``. It gave the same global-routed layout, byte for byte, as the
branch's first commit 05782c9.

The links are 45% shorter, 2,078 um above the order by location. The global
route's wire fell by 5,463 um, close to the 5,790 um taken off the links.
The tile pays 68 more hold buffers, well within its limit of 300. All 32
buffers added at global route pad links between leaves that read 8.1 to
9.6 ps before the clock tree stage's repair and fell under the 8 ps margin
once the nets were routed.

A target of the margin plus 3 ps, run by hand in the scratch session and not
committed, gave 7,437 um and 22 links under 8 ps before repair against 36.
We kept 1 ps. Per transition a delay cell's internal energy (about 0.1 fJ in
the FF library) and its 0.35 fF of input weigh about as much as 4 to 5 um of
link at the flow's 0.173 fF/um. Even all 72 cells on scan links weigh less
than the 485 um that the wider target adds.

What was not checked
--------------------

- The trial ran to global route only. Detailed routing, sign-off and the
  hold buffer check on a finished netlist were not run, and power was not
  measured.
- The unit runs the same script and was not built. Its groups follow from
  its own tree, the 40 ps and its own margin of 5 ps.
- Spare flops were not in the netlist. They join the chains like any other
  flop, and a flop without a direct link as stitched takes the median
  clearance.

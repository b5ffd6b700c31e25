Hold buffers, clock-gate clones and the two hotspots
=====================================================

The global route of every run since v4 leaves 1,350 to 2,130 overflows, and
the detailed router then ends its first round with more than 100,000
violations. This pass looked for where the overflow sits and what fills
those places, and tried three changes on the placed database of v4 (RTL
4ba4517). Each trial ran the tree and global-route stages with 3 threads
beside the clean build of commit d0d1a9a, whose own tree and global route
give the baseline: its placement is the same as v4's.

Where the overflow sits
-----------------------

The congestion report of trial v5c, binned by 40 x 20 um, puts nearly all
of its 1,916 overflows (1,610 horizontal, 21 vertical) in two places at the
south edge, below the macros:

.. list-table::
   :header-rows: 1

   * - area
     - overflow
     - nets named in the report
   * - x 120 to 220 um, y 0 to 60 um (engine, below ``u_fb0``)
     - 736
     - engine: per-channel clock-gate clones and their enables,
       ``scan_enable_clones_*``, clock leaves
   * - x 300 to 360 um, y 0 to 60 um (slot reader, below the context macros)
     - 893
     - slot reader: status entries and their gates

Everywhere else the count is under 30 a bin. Horizontal layers M2, M4 and
M6 carry it; M7 is 9% used.

What fills the hotspots
-----------------------

Cell area by type on the tree database of v5d (the baseline's tree stage):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - scan flops (SDFH)
     - 30,151
     - 10,993
   * - hold buffers (HB4)
     - 14,907
     - 1,521
   * - clock gates (ICG)
     - 10,697
     - 3,027
   * - buffers (BUF)
     - 13,395
     - 1,497
   * - all standard cells
     -
     - 24,507

Hold buffers. On v5c, 13,749 of the 14,249 hold buffers drive an SI pin
(engine 5,844, slot reader 3,457, page table 2,645, bridge 1,500). With
them taken out by stitching the chains again in the same order, the SI pins
of v5d show this hold slack at FF (placement estimate):

.. list-table::
   :header-rows: 1

   * - SI hold slack under
     - 0 ps
     - 4 ps
     - 10 ps
     - 20 ps
   * - pins (of 30,151)
     - 4,057
     - 7,075
     - 13,730
     - 24,741

So most of the buffers come from the 10 ps hold margin, not from real
misses. Neighbours on one clock net have a median SI slack of 20.3 ps and
none under 10 ps; neighbours on different nets have 9.6 ps, because the
5% OCV derate counts on the part of their clock paths that is not shared.
Only 3,688 of the 30,135 chain links join flops of one clock net.

Clock gates. The tree stage splits each gate's flops into groups that span
at most 20 um. The per-channel registers that a gate drives are spread
across their unit, because each bit sits with its bit slice, so the split
left 11,388 clock nets for the 30,151 flops: 4,109 nets drive one flop and
3,504 drive two. 10,697 gates carry 12% of the cell area, and each brings a
clock wire, an enable and a scan-enable leaf into the hotspots.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - HB4 / ICG
     - first-route overflow
     - wire length (global route)
     - after repair at global route
   * - baseline (clean build of d0d1a9a)
     - none
     - 15,912 / 10,697
     - 2,128
     - 2,107,602 um
     - setup +30.3 / +33.8 ps, hold +5.4 ps
   * - v6a
     - hold margin 4 ps on SI pins, 10 ps elsewhere
     - 9,425 / 10,697
     - 1,868
     - 2,079,922 um
     - setup +21.6 / +33.9 ps, hold -3.0 ps (2 endpoints)
   * - v6b
     - v6a and gates split at 40 um
     - 11,090 / 6,209 (after the tree)
     - 2,004
     - 2,057,681 um
     - stopped during repair (memory, below)
   * - p1
     - v6a and a global placement padding of 2 sites
     - 11,311 / 11,544 (after the tree)
     - 3,552
     - 2,233,370 um
     - stopped during repair

v6a is kept (commit 3e6e007): the tree stage repairs functional hold paths
to 10 ps with the SI pins set aside by a hold exception, takes the
exception off, and repairs every endpoint to 4 ps; the global-route stage
does the same. A miss that routing leaves on an SI pin is for the ECO
stage. The cell area at global route falls by 2.7% and the overflow by
12%, but both hotspots remain.

v6b removes 4,488 gates, but the longer gated nets raise the clock-pin slew
at SS (placement estimate) from a median of 20.9 ps and a maximum of 63.8
ps on v6a to 28.2 ps and 171.9 ps, 8 pins over 60 ps, and its overflow is
higher than v6a's. Not kept.

p1 spreads every cell. Both hotspots shrink (x 320 to 360 um loses its
overflow), but cells move east of the segment macros at x 400 to 430 um,
and the wires that cross that column raise M6 overflow to 2,231 over the
macros. Not kept. Padding for the engine and the slot reader alone was
tried in a probe and has no effect on the global placer here
(``set_placement_padding -instances`` leaves its movable area at
19,654 um2; only the placer's own global padding counts).

A chain order by clock net was also computed, not built: grouping each
chain's flops by clock net lengthens the flop-to-flop wiring from 59 mm to
165 mm and still leaves 11,372 net changes, since the nets hold 2.6 flops
on average.

v6b and p1 were stopped in the repair of their global-route stage to free
memory for the clean build's detailed router (45.7 GB at its peak, 15 GB of
it in swap with the trials beside it).

What is left
------------

The hotspots are where the engine and the slot reader keep per-channel
state with a clock gate for each channel. Fewer, larger groups of gated
flops would need placement that keeps a gate's flops together, which the
global placer cannot be told here. Confining the spread so that no cells
land east of the segment column is the next trial.

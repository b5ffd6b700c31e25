Global route reserve and rounds
===============================

This record covers the change of the global route's layer reserve and
rounds (commit 141f7ed), the trials on the tree of r33 that led to it, and
the first build with it (lay1, the RTL of 398c39f with that commit).

Cause
-----

The global route of r33 ended its 40 rounds with 26 overflows, but with
2,847,240 um of wire, core setup at -594.2 ps on 2,090 endpoints before
repair, and a repair that ran at about 1,000 nets a minute and had not ended
after an hour (record 33). The first pass of the same tree, without extra
rounds, gave -36.8 ps on one endpoint, and ``repair_design`` on it took
109 s. The setup loss came from the detours of the late rounds, not from
the placement.

The first pass also shows where the block is short. Horizontal layers carry
the demand and vertical ones have room to spare:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - reserve
     - use at the first pass (old reserve)
   * - M2
     - horizontal
     - 0.5
     - 67.8%
   * - M3
     - vertical
     - 0.4
     - 64.6%
   * - M4
     - horizontal
     - 0.2
     - 69.7%
   * - M5
     - vertical
     - 0.15
     - 43.8%
   * - M6
     - horizontal
     - 0.15
     - 59.2%
   * - M7
     - vertical
     - 0.15
     - 13.3%

The overflow of that pass lay in the engine's part of the channel region
(x = 120 to 240 um, about 16,000 of 21,230) and over ``u_fb1`` and
``u_seg0`` (about 2,300).

Trials
------

Each trial ran ``global_route`` on r33's tree (``4_cts.odb``) in a scratch
script, one thread, with the flow's clock rules removed as the stage does,
and timed the route with ``estimate_parasitics -global_routing``. Setup and
TNS are core setup at SS before any repair; hold is at FF.

.. list-table::
   :header-rows: 1

   * - reserve M2 / M3 / M4 / M5 / M6 / M7
     - rounds
     - overflow
     - wire, um
     - setup, ps
     - TNS, ps
     - hold, ps
     - route time
   * - 0.5 / 0.4 / 0.2 / 0.15 / 0.15 / 0.15
     - 0
     - 28,756
     - 2,528,526
     - -36.8
     - -36.8
     - -11.0
     - 53 s
   * - same
     - 5
     - 1,424
     - 2,625,661
     - -75.8
     - -3,311.9
     - -22.7
     - 12 min 39 s
   * - same
     - 10
     - 611
     - 2,712,855
     - -81.2
     - -5,083.3
     - -47.3
     - 26 min 47 s
   * - same (r33's own stage)
     - 40
     - 26
     - 2,847,240
     - -594.2
     - -161,463.5
     - -69.7
     - 2 h 44 min
   * - 0.3 / 0.3 / 0.15 / 0.15 / 0.1 / 0.15
     - 0
     - 5,856
     - 2,506,197
     - -15.3
     - -15.3
     - -14.3
     - 44 s
   * - same
     - 10
     - 22
     - 2,596,555
     - -56.0
     - -2,162.0
     - -63.9
     - 13 min 48 s
   * - 0.45 / 0.35 / 0.1 / 0.1 / 0.05 / 0.1
     - 10
     - 15
     - 2,621,596
     - -135.4
     - -18,874.6
     - -80.5
     - 15 min 24 s
   * - 0.4 / 0.45 / 0.1 / 0.15 / 0.05 / 0.1
     - 10
     - 12
     - 2,616,095
     - -49.0
     - -512.2
     - -20.7
     - 14 min 37 s

The last setting keeps most of the reserve on M2, where the detailed
router's violations gathered in earlier runs (record 27), cuts it on M4 and
M6, and raises it on M3, so that vertical wires climb to M5 and M7 (M7 at
18.8% against 12.2% with the second setting). It gave the fewest overflows
and the best setup of the 10-round trials, and became the flow's setting
with ``GRT_ROUNDS`` = 10. The trials ran on one tree each, so the ranking of
the middle settings may not hold on another placement.

First build with the new stage (lay1)
-------------------------------------

lay1 is ``make cts`` and ``make stage-grt`` of the RTL of 398c39f with the
flow of 141f7ed, 8 threads: synthesis 14 minutes, floorplan and placement
40, tree 17 and the global-route stage 44, about two hours in all.

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (old stage)
     - lay1
   * - cells after synthesis
     - 136,321
     - 134,956
   * - setup core / fabric after the tree, ps
     - +32.3 / +41.5
     - +33.6 / +45.6
   * - hold after the tree, ps
     - +3.9
     - +3.8
   * - overflow after the rounds
     - 26 (40 rounds)
     - 354 (10 rounds), all horizontal, at x = 158 to 207 um
   * - wire after the rounds, um
     - 2,847,240
     - 2,552,690
   * - rounds' time
     - 2 h 44 min
     - 14 min
   * - core setup before repair, ps
     - -594.2 on 2,090 endpoints
     - -126.8 on 695 endpoints (TNS -19,168.3)
   * - core setup after repair, ps
     - -
     - -14.5 on 29 endpoints (TNS -155.0)
   * - fabric setup after repair, ps
     - -
     - +32.0
   * - hold after repair, ps
     - -
     - +3.0 core, +4.0 fabric

The repair inserted 236 buffers on 160 nets for slew, then took setup to
+30.5 ps on its own estimate in 255 s; the two hold passes took 424 and
471 s. The worst path after repair runs from ``u_engine/posts1`` to
``u_engine/channel_pointer[32]``. The overflows stand in three columns of
gcells at x = 164, 168 and 174 um over the full height of the core, among
the engine's cells, and were not diagnosed further.

Detailed route of lay1
----------------------

The first round of the detailed router on lay1's global route (8 threads)
took 1 h 30 min at a peak of 45.9 GB and left 113,763 violations, against
120,447 in bkw128 and 111,058 in the old floorplan:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2277      0   2049      0    340      0    246      0
   EOL                  0      0   4739      0   1178      0   2231      0    375      0    139      0     31
   Metal Spacing      764      0   2121      0   4651      0   2983      0    481      0    852      0     73
   Recheck             59      0  11620      0   8672      0   3347      0   1170      0    308      0     62
   Short                0      1   6524    250   2161    122   5967    224   2066     85   1119     32    133
   eolKeepOut           0      0  25776      0   3933      0  11587      0   2166      0    739      0    108

The run was stopped as the second round began, because its memory and the
swap it took held back the build of the new RTL beside it, and its RTL is
not the one that will be signed off. M2's end-of-line keep-out is again the
largest class, as in e1. Whether later rounds converge on this global route
is not known.

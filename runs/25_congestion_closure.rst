Congestion closure at global route
==================================

Run cand (record 23) ended with 476 overflows at the first global route and
-14.3 ps of core setup after repair at global route. This record takes the
causes that its reports named, one at a time, and judges each at placement,
after the tree or at global route. Every run is on the RTL of the freeze
(commit 48acbf6) in the fixed outline and floorplan of commit eda52c8, with
4 or 8 threads. Runs that start from another run's database say so.

Where cand overflowed
---------------------

Of the 376 congestion markers of cand's first global route, 336 lie in the
20 um columns x 300 to 340 um, below y 60 um (``congestion.rpt``, binned by
20 um), and all are horizontal. The cell density there is not high (44 to
51% of each 20 um bin, against 80 to 86% in the page table west of
``u_fb0``). What fills the cells of the route is the nets that cross the
``u_fb1`` and ``u_seg0`` column low down: of the 2,014 nets named by the
markers in x 300 to 340 um, the longest run from x 244 to 370 um (slot
reader buffers, ``consume_valid``, ``abort_channel_b``) and hundreds of
slot-reader gates have their pins 95 to 100 um apart across the column. The
slot reader had spread west into the strip under the column, towards the
refill.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - starts from
     - change
     - result
   * - x_grt40
     - cand's tree
     - 40 rounds of the global router against overflow, in place of 5
     - overflow 476 to 20 (M4 12, M6 7, M5 1), all in x 320 to 340 um, y 0
       to 20 um; wire 2,224,491 to 2,324,289 um (+4.5%); 27 minutes
   * - hang1
     - cand's placement
     - each macro clock pin taken off before the tree and joined after it to
       the nearest register-tree leaf
     - ``u_seg3`` hung 84.6 um from its leaf buffer; setup after the tree
       +21.1 ps (cand +28.1), hold -4.5 ps; not adopted
   * - hang2
     - cand's placement
     - as hang1, with a buffer of its own at each macro pin, fed from the net
       above the nearest leaf buffer
     - the segment macros stayed about 90 ps after the refill's flops (the
       whole east end of the tree is late); 341 functional hold buffers
       against 5, setup after the tree +9.4 ps, hold -18.7 ps; not adopted
   * - bk30
     - cand's floorplan
     - a partial placement blockage (at most 30% of cells) over the strip
       under ``u_fb1`` and ``u_seg0``
     - global placement kept to it, but legalization stopped on 11 slot-reader
       cells (``DPL-0034``): the detailed placer takes the blockage for a hard
       one
   * - bksoft
     - cand's floorplan
     - a soft placement blockage over the same strip
     - see below
   * - bkw128
     - bksoft's placement
     - scan restitch in windows of 128 flops, in place of 64
     - see below

The macro clock trials were taken out again. In the soft-blockage runs the
segment-write path is no longer the worst, so the macro clocks were left to
the tree builder.

Soft blockage and scan window
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - cand
     - bksoft
     - bkw128
   * - cell density under the column, x 320 to 360 um, y 0 to 40 um
     - 44 to 51%
     - 0 to 1%
     - as bksoft
   * - half-perimeter wire after detailed placement
     - 1,296,520 um
     - 1,389,259 um (+7.2%)
     - as bksoft
   * - nets over ``u_fb1`` and ``u_seg0`` (2,387 tracks)
     - 859 (36.0%, each macro on its own)
     - 1,671 (70.0%, as one column)
     - as bksoft
   * - setup core / fabric after the tree, hold
     - +28.1 / +46.2 ps, -7.5 ps
     - +31.7 / +45.9 ps, +2.7 ps
     - +31.7 / +45.9 ps, +4.0 ps
   * - hold buffers after the tree: functional, then with the scan inputs
     - 5, 1,402
     - 405, 1,546
     - 401, 1,090
   * - first global-route overflow, 5 rounds (M2, M4, M6)
     - 476 (133, 172, 169)
     - 154 (21, 71, 50)
     - 204
   * - wire at global route, 5 rounds
     - 2,224,491 um
     - 2,346,065 um
     - 2,364,066 um
   * - setup core / fabric and hold after repair at global route
     - -14.3 / +32.0 ps, +1.4 ps
     - +16.4 / +35.5 ps, -0.3 ps
     - +32.1 / +37.5 ps, +4.0 ps

With the strip kept free, global placement split the slot reader: a part
of it now stands west of ``u_fb1`` beside the refill, and the nets between
its two parts cross the column (1,340 of the 1,671). That doubles the
crossing count, to the plan's limit of 70% of the upper-bound track count,
but the nets now cross over the whole height of the strip and the global
route has room for them. On bksoft's tree, 30 rounds of the global router
(x_grt30) left no overflow (wire 2,410,752 um, +2.8% over 5 rounds).

The flow takes all three: the soft blockage (``STRIP_BLOCKAGE``), windows of
128 (``SCAN_RESTITCH_WINDOW``) and 40 rounds at global route (commit
f081fd7).

The goal before detailed routing
--------------------------------

Run bkw128 was then routed globally again with the flow of commit f081fd7
(40 rounds, 8 threads) on its own tree. The router stopped after 27 rounds
with no overflow (29 minutes, wire 2,422,574 um). Before repair the routed
estimate read -389.4 ps, on slew behind long nets; after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - bkw128, 40 rounds
   * - first global-route overflow
     - 0
   * - setup core / fabric after repair
     - -61.5 ps (3 endpoints, -114.4 ps in all) / +45.0 ps
   * - hold core / fabric
     - +4.0 / +3.8 ps

The three misses are one path, from ``u_reader/abort_channel[8]`` to the
engine's wake registers (``wake_class_q[0]``, ``wake_class_q[1]``,
``wake_first_q``): about 200 um of wire from the slot reader's part east of
the column to the engine, behind 64 ps of clock skew (the engine's flops are
clocked at 546 ps, the reader's at 610 ps). The next path has +8.7 ps. So
the first goal (no overflow, hold met) is reached and the setup goal of
+30 ps is not: detailed routing was started on this database with the
three endpoints open, for the ECO stage to repair on the routed design.

Run cw128 checked the other way round: cand's placement, without the
blockage, with windows of 128 and 40 rounds. The tree was as good (+30.9 /
+46.2 ps, hold -7.5 ps on three endpoints, 969 hold buffers after the tree),
but 40 rounds left 26 overflows, so the blockage stays. The run was stopped
in its repair, to free the memory for the detailed route.

Detailed route of bkw128
------------------------

``do-5_2_route`` of the stock flow on bkw128's global route, 8 threads,
router limit 20 rounds:

.. list-table::
   :header-rows: 1

   * - round
     - time
     - violations left
     - old floorplan (rc2269bf, 12 threads)
   * - 0
     - 44 min 51 s
     - 120,447
     - 111,058
   * - 1
     - 57 min 42 s
     - 34,991
     - 35,646
   * - 2
     - 47 min 23 s
     - 31,150
     - 32,782

After the second round the violations were mostly on M2 to M4: 8,961
``eolKeepOut`` on M2, 4,011 metal spacing on M3, 4,323 ``eolKeepOut`` on M4,
and 1,880, 1,411 and 1,302 shorts on M2, M3 and M4. Where they lie was not
read: the router writes its marker file only every fifth round. The router
reported a peak of 47,780 MB after its first round, and the machine held
11 to 21 GB in swap from then on (a minute-by-minute log of ``free``), so
the second round ran partly from swap. The third round left 31,150, in the
same layers (7,977 ``eolKeepOut`` on M2, 3,586 metal spacing on M3). The
route was stopped in its fourth round, the first that works only around the
violations, by the landing, so there is no routed database, no ECO and no
sign-off run of this floorplan.

What the first three rounds show is that the overflow-free global route did
not make the first rounds cheaper: they left as many violations as in the
old floorplan, whose global route overflowed 1,868 times. Its memory is the
bar to the ECO's route on this machine as well.

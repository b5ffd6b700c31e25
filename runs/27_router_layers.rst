Router layers, clock wire model and repair cells
================================================

The machine was replaced before this session, so every stage was built
again from commit ac8f1dd onward (RTL of the freeze, commit 48acbf6). The
detailed route of bkw128 (record 25) had taken 45 to 58 minutes a round at
47.8 GB. This record finds three faults of the flow on the way, and judges
two changes against the detailed router itself: the global route's layer
adjustments and the router's memory allocator.

Faults found in the flow
------------------------

- ``flow/flow.mk`` passed ``flow/rc.tcl`` as ``SET_RC_TCL``, which this
  version of the stock flow does not read (it reads
  ``LAYER_PARASITICS_FILE``). The tree was therefore built and timed with
  the platform's clock wire of 51 ohm/um, not with M5. Fixed in commit
  c4fcbc2. Run records 19 to 25 were all made with the platform's clock
  wire, so review finding F10 was never in effect before this commit.
- ``flow/global_route.tcl`` and ``flow/eco.tcl`` never called
  ``set_dont_use``, which the stock stage scripts do on their own. Repair
  at global route was free to take the weak ``xp`` cells and RVT or SLVT
  flops, and ``keep_sequential_lvt`` then swapped the flops back to LVT
  after repair had timed them. In run e1 it swapped 36 flops (24 in e0), among them
  ``u_reader/stage_valid`` (SDFHx4 SLVT to LVT), and the stage ended with
  -38.8 ps of setup on 4 endpoints and -20.2 ps of hold on 3. Fixed in
  commit b8445c6. A global route with the fix (run e3, 4 threads, on the
  same tree) had reached its 38th round of 40 after 2 hours beside the
  other runs at the landing, so the fix is not measured yet.
- ``flow/eco.tcl`` extracted the routed wires in the session whose database
  the ECO route reads. On the kit ECO trial (record 26) such a database
  stopped the router with ``DRT-0206``, because ``extract_parasitics``
  reorders the wires in memory. The clock-driver step and the extraction
  now run in ``flow/eco_extract.tcl``, which writes its database before it
  extracts (commit 51d00e6). The ECO stage has not run on the block since.

Clock tree with the M5 wire model
---------------------------------

``make cts`` of commit c4fcbc2 (8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - bkw128 (platform clock wire)
     - this build (M5)
   * - setup core / fabric after the tree's repair
     - +31.7 / +45.9 ps
     - +30.3 / +48.5 ps
   * - hold after the tree's repair
     - +4.0 ps
     - +3.6 / +4.0 ps
   * - hold buffers, functional pass (10 ps margin)
     - 401
     - 1,070
   * - hold buffers, scan-input pass (4 ps margin)
     - 1,090
     - 769
   * - clock insertion at SS, placement estimate (``check-skew``)
     - -
     - core 454 to 593 ps (mean 511), fabric 175 to 227 ps

The scan-input pass is now under the goal of 1,000 buffers, while the
functional pass grew, so the total rose from 1,491 to 1,839. ``check-skew``
still fails against the plan's 450 and 150 ps. The figures above are placement
estimates, not the routed and extracted ones of ra561026 (634 and 275 ps).

Global-route layer adjustments
------------------------------

The platform adjusts every layer by 0.25. In the first global route of this
build (run e0, the flow of commit 5596d1c) M2 to M4 were filled to about
60% while M7 stayed at 12%, and the router's violations in record 25 were
almost all on M2 to M4 (``eolKeepOut`` on M2 and M4, spacing on M3). Run e1
takes 0.5 on M2 and 0.4 on M3, 0.2 on M4 and 0.15 on M5 to M7, as the
notes for the other kits suggest. A milder set (e2: 0.4, 0.35, 0.25, 0.2,
0.15, 0.15) still had 24 overflows after 40 rounds and was stopped.

.. list-table::
   :header-rows: 1

   * - figure (first global route, 8 threads)
     - e0 (0.25 everywhere)
     - e1
   * - demand M2 / M3 / M4 (tracks)
     - 680,565 / 971,236 / 765,858
     - 481,746 / 793,945 / 854,139
   * - usage M2 / M3 / M4 / M5 / M6 / M7
     - 61 / 59 / 61 / 38 / 47 / 12%
     - 65 / 64 / 67 / 44 / 50 / 18%
   * - rounds to no overflow, time
     - 24, 45 minutes
     - 39, 112 minutes
   * - wire length
     - 2,425,746 um
     - 2,472,339 um (+1.9%)
   * - setup core / fabric, hold after repair
     - +4.7 / +38.5 ps, +2.7 ps
     - -38.8 / +40.1 ps, -20.2 ps (the fault above)

First round of the detailed route
---------------------------------

Run e0's detailed route (8 threads) was started to compare its first round
with e1's, and stopped at 60% of that round, so that e1 could be routed.
Run e1 was then routed with 8 threads and jemalloc (Debian's
``libjemalloc2``, by ``LD_PRELOAD``), to see whether the router's memory was
held by glibc's allocator. The global route of e3 and a ``make early`` in a
clean clone ran beside e1's route, so its minutes are not comparable with
e0's or bkw128's.

.. list-table::
   :header-rows: 1

   * - share of the first round
     - e0: violations, minutes
     - e1: violations, minutes
   * - 30%
     - 28,653, 15.1
     - 21,208, 14.6
   * - 60%
     - 56,747, 39.3
     - 40,258, 35.8
   * - 80%
     - -
     - 53,633, 49.6
   * - end of the round
     - -
     - 90,079, 70.0 (bkw128 in record 25: 120,447, 44.9)

At the same share, e1 had 26 to 29% fewer violations than e0, and it ended
its first round with 25% fewer than bkw128. The layers of e1's violations
after the first round (router log)::

    Viol/Layer      M2     V2     M3     V3     M4     V4     M5    M6    M7
    EOL           4150      0    941      0   1185      0    141    46    17
    Metal Spacing 1708      0   4182      0   1938      0    239   652    48
    Recheck      10153      0   8076      0   3881      0   1920   716   186
    Short         4906    232   1842    117   3435    138   1226   929   108
    eolKeepOut   23815      0   3038      0   5917      0    768   188    96

``eolKeepOut`` on M2 is still the largest class, at the cells' pin access.
The router was asked for its markers after every round
(``-drc_report_iter_step 1``) but wrote none after the first round, so where
they lie was not read.

Memory: with glibc, e0's resident memory followed the router's own report
and grew with each share (38 GB at 20%, 40.7 GB at 30%), until the machine
swapped. With jemalloc, e1's resident memory swung between 7 and 45 GB as
the router's batches came and went, and its peak (45.3 GB in the router's
report, 44.7 GB resident, 11 GB in swap at 90%) was no lower. jemalloc was
taken out again (commit 54bab3d). The goal of 40 GB without swap is not met.

The second round could not end before the landing, so it was stopped as it
began, to give the machine to e3's global route. No routed database came
from this session.

What was not done
-----------------

- No detailed route finished, so there is no ECO, final database or
  sign-off run of this flow, and the ECO stage's new extraction process has
  not run on the block.
- Run e3 (the global route with ``set_dont_use``) did not finish, so
  neither the fix nor the committed flow's timing at global route is
  measured.
- The router's time per round with nothing beside it was not measured on
  this machine.

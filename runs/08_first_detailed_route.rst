First detailed route
====================

This pass took the global route of run v4 (RTL of commit 4ba4517, flow of
commit ab80a94) into the detailed router, looked for the cause of the hold
misses that repair after the tree left, and tried one global-route setting.

Detailed route
--------------

Run v4b started the router on ``5_1_grt.odb`` of v4 with 12 threads and the
flow's limit of 20 rounds. Pin access took 16 minutes and the first round
62 minutes. The memory grew past the machine's 47 GB from 70% of the first
round on, and the run went on in swap (up to 19 GB of it)::

  [INFO DRT-0199]   Number of violations = 108315.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1922      0    724      0    201      0     70      0
  EOL                  0   6116      0   2013      0   1299      0    103      0     33      0     14
  Metal Spacing      178   2729      0   5627      0   1723      0    369      0    490      0     25
  Recheck             33   9074      0   7949      0   3006      0    744      0    237      0     36
  Short                0   9378    484   4168    157   3039     81    613     63    630     42     37
  eolKeepOut           0  30849      0   6671      0   6574      0    656      0    100      0     56
  [INFO DRT-0267] cpu time = 11:19:17, elapsed time = 01:02:29, memory = 47396.46 (MB), peak = 47797.43 (MB)

Half of the violations are on M2, mostly end-of-line keep-outs and shorts
next to the cell pins. The second round ran at about 10% of its workers in
8 to 10 minutes in swap, so twenty rounds would not end within the session,
and the run was stopped at 20% of the second round. The router writes
nothing until it ends, so that work is lost.

Run v4c started again from the same database with
``DETAILED_ROUTE_END_ITERATION=1`` and no antenna repair after the route,
to reach a routed database for a first whole sign-off run however dirty.
The setting counts the last round, not the number of rounds, so the router
ran the first round again (the same 108,315 violations, as it repeats
exactly at a fixed thread count) and then the second. The run took 2 hours
47 minutes in all, with a peak of 47.6 GB::

  [INFO DRT-0199]   Number of violations = 31645.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    939      0    445      0     52      0     28      0
  EOL                  0   1902      0    809      0    719      0     93      0     11      0      1
  Metal Spacing       95    657      0   3368      0    697      0     80      0    292      0      1
  Recheck             22    846      0    663      0    108      0      4      0      0      0      0
  Short                0   1843    108   1289     18   1283     18    128      2    101      0      0
  eolKeepOut           0   8334      0   2623      0   3513      0    488      0     61      0      3
  Total wire length = 1753692 um.
  [INFO ANT-0002] Found 0 net violations.

Fill, the final stage (extraction and the flow's own drop analysis) and the
GDS followed without the ECO stage, which needs another detailed route and
did not fit in the session. Timing of the final database, with the flow's
extracted parasitics read at both corners (``6_final_timing.rpt``)::

  clk_core   setup slow worst   -148.1 ps  tns    -4643.4 ps  violations 106
  clk_core   hold  fast worst   -101.8 ps  tns    -6329.0 ps  violations 175
  clk_fabric setup slow worst     26.0 ps  tns        0.0 ps  violations 0
  clk_fabric hold  fast worst     -2.2 ps  tns       -8.6 ps  violations 7

Setup lost 102 ps against the global route. The worst path runs from the
context pipeline's S1 channel into the engine's per-channel page count
(``u_context/s1_channel[5]`` to ``u_engine/x2_pages[5]``), through an OR4
that drives 37.6 fF with a 408 ps slew, and its capturing clock arrives 70 ps
before the launching one.

.. list-table:: Stages of the detailed route and finish
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - pin access (12 threads)
     - 16 min
     - 2.4 GB
   * - first round
     - 62 min
     - 47.8 GB, 19 GB of swap
   * - second round
     - 87 min
     - 47.6 GB
   * - fill, final stage (extraction, drop analysis) and GDS
     - 23 min
     - -


Clock drivers far from their sinks
----------------------------------

The worst hold path after the tree ends on a leaf whose driver took 140 ps
of wire and a 424 ps slew at FF. A scan of the clock nets of v4's tree
database found the cause: legalization after the tree left two level-7
drivers of the register tree on the far (west) side of the ``u_ctx0`` and
``u_fb0`` columns, while all their leaves stand east of ``u_fb0``::

  clkbuf_7_53__f_clk_core  at 139.8, 45.0 um, 14 sinks in x 212.2-230.6, y 66.6-81.9 (94 um outside)
  clkbuf_7_51__f_clk_core  at 139.8,109.8 um, 13 sinks in x 201.3-230.5, y 89.5-108.1 (63 um outside)
  clkbuf_leaf_689_clk_core at 453.5,121.6 um,  2 sinks in x 431.6-474.5, y 80.0 (42 um outside)

The worst hold miss after the tree (-122.2 ps at ``u_engine/hold_q[70]``,
which repair did not mend with 14,847 buffers) is captured behind the first
of them, on ``clkbuf_leaf_584_clk_core``. How many of the 187 misses lie
behind the 27 leaves of these two drivers was not counted. The ECO stage now moves every clock driver that stands
more than 40 um outside its sinks' box to their centre, legalizes it alone
and routes its nets again before the parasitics that repair reads are
extracted (``pull_clock_drivers`` in ``flow/setup.tcl``). Moved on the tree
database of v4, the three drivers land at 220.3, 75.2; 217.2, 96.5 and
453.1, 80.1 um. The same step belongs after the tree in the clock-tree stage,
which the next clock tree will take.

Global-route layer adjustment
-----------------------------

Run v4g repeated the global route of v4 with a stronger reduction on the
lower layers (M2 0.55, M3 0.35, M4 to M7 0.2, against 0.25 on all), to move
wires off M2::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2       621637    340082   54.71%  3 / 0 / 608
  M3      1362546    766627   56.26%  1 / 1 / 24
  M4      1278162    705365   55.19%  3 / 0 / 800
  M5      1354689    564934   41.70%  1 / 1 / 21
  M6      1099048    499796   45.48%  4 / 0 / 1390
  M7      1266943    187477   14.80%  1 / 2 / 36
  Total   6983025   3064281   43.88%  13 / 4 / 2879

The overflow doubled (1,350 on v4), and the setup slack at global route fell
from -46.0 to -77.2 ps. The horizontal layers (M2, M4, M6) bind, and the
vertical ones stay lightly used (M7 at 15%). The setting stays at 0.25.

Bench and mutants
-----------------

Mutant 18 of the sign-off draw sets the engine's loss flag whenever its
operation register waits for the context pipeline. A lost read whose earlier
rows had landed then has those rows discarded, and its frame aborts at the
start of the read. The ``fabric_reset`` run bounded such an abort only from
below, at the start of the read, so the mutant passed. Commit 61a34db
records the clean data beats handed over at the port and derives a floor at
each fabric reset: a beat followed by 18 more has left the bridge (input
register, 16-entry FIFO, beat register), and one taken 40 ns before the
reset has crossed. An abort below that floor fails, and so does a skipped
frame whose rows had reached the block. A new phase streams 16 channels at
the full slot rate and resets the fabric four times, each time with the
fifth beat of one burst held back, twice with the completion stream stopped
behind rejected ``SETUP`` packets. The 40 ns rule holds only while the
engine keeps taking beats, which it does in this run at seeds 1 to 5.

``signoff run --only lock,design,bench,coverage,mutants`` on 61a34db (run
func_r4, 42 minutes at 3 threads beside the detailed route) passed the bench
(16 of 16) and coverage, and caught 26 of 30 mutants (bar 26) and 15 of 20 in
control logic (bar 14). Survivors 16, 22 and 29 change one channel's wake or
hold update in the engine, and 28 marks page 21 lost when another page takes
an error beat. A lab phase aimed at page 21 did not catch 28 at seeds 1 to 5:
a page's loss flag is read only once all its rows are copied, and a clean
page is linked only when all its beats have landed.

Not done in this pass: the ECO stage, more rounds of detailed routing, and
a clock tree with the drivers kept near their sinks.

First sign-off run on the layout
--------------------------------

``signoff run --only`` with every check but coverage and mutants (which
func_r4 ran) started on the GDS of v4c at 19:44 with 10 jobs. When this
record was written, 55 minutes in, it had given these verdicts; routing,
clocks, sdc, constrained, exceptions, goals, faults and record were still
running or waiting, and the run was stopped with the session.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, size, design, placement, grid, bench, equiv, crossings, macros
     - pass
   * - gatesim
     - pass, 24 of 24 runs on the synthesized and the final netlist
   * - power, parasitics, corners, rtl, ir
     - pass (rtl: 21 of 92,039 compare points by 20,000 random cycles)
   * - drc
     - fail, 14 of 17 rule items on the 128 of 637 windows that the deck
       ran (M4 bends, M4 and M5 spacing, V3 and V4 spacing, most near the
       ``u_ctx0`` column)
   * - antenna
     - N/A, the kit has no antenna rules
   * - structure
     - fail on nine constant AXI output bits and six unread input bits that
       the interface leaves unused; listed under ``[[allow]]`` since, and
       ``--only structure`` then passed
   * - lvs
     - fail, 1,180 shorts, VDD to VSS among them
   * - slack
     - fail, setup -148.2 ps (func, SS), hold -101.8 ps (FF), and
       -657 ps in shift mode at SS from ``rst_core_n`` to the first stage of
       the bridge's core reset synchronizer
   * - electrical
     - fail, 14,265 pins over the slew limit at SS and 94 over the
       capacitance limit

The worst slews (5.6 ns) are on the ``SE`` pins of the engine's clock-gate
clones. The clock-tree stage splits gates after the placement stage has
built the buffer tree of ``scan_en``, so the roughly 8,000 clones hang on
that net without buffers. The tree of ``scan_en`` has to be built again
after the split.

The own checks on the routed database: ``check-scan`` (16 chains, 30,151
flops, 4,766 shift cycles), ``check-xprop``, ``check-slvt`` (11.4%),
``check-util`` (64.3%) and ``bumps-check`` pass; ``check-skew`` (insertion
697 ps on ``clk_core`` and 256 ps on ``clk_fabric``) and ``check-regions``
fail.

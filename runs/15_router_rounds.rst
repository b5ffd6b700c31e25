Router rounds
=============

The clean build of rac09dac stopped the detailed router after its first
round, with 111,058 violations, and every open layout item of the sign-off
run followed from that. Run rc2269bf asked what further rounds give.

Run
---

The machine had been replaced, so the build started from an empty
``build/`` in a fresh clone of commit 1845f90 with ``make route
FLOW_THREADS=12``. While it placed, commit c2269bf set
``DETAILED_ROUTE_END_ITERATION`` to 5 and was pulled into the clone, so the
router stage read six rounds. Every file that the stages up to the global
route read is the same in both commits. Those stages repeated rac09dac
exactly:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup / hold
     - clk_fabric setup / hold
   * - clock tree, after repair
     - +14.6 / -7.1 ps (2 endpoints)
     - +40.4 / +4.0 ps
   * - global route, after repair
     - +21.6 / -3.0 ps (2 endpoints)
     - +33.9 / +4.0 ps

Detailed route
--------------

Pin access took 12 minutes. From the router's log
(``5_2_route.tmp.log``)::

  [INFO DRT-0199]   Number of violations = 111058.
  [INFO DRT-0267] cpu time = 08:53:41, elapsed time = 00:50:34, memory = 45934.69 (MB), peak = 47275.93 (MB)
  [INFO DRT-0199]   Number of violations = 35646.
  [INFO DRT-0267] cpu time = 10:30:50, elapsed time = 01:04:44, memory = 45357.86 (MB), peak = 47420.68 (MB)
  [INFO DRT-0199]   Number of violations = 32782.
  [INFO DRT-0267] cpu time = 09:29:40, elapsed time = 00:55:38, memory = 43430.53 (MB), peak = 47420.68 (MB)
  [INFO DRT-0199]   Number of violations = 5547.
  [INFO DRT-0267] cpu time = 06:15:56, elapsed time = 00:37:37, memory = 41446.18 (MB), peak = 47420.68 (MB)
  [INFO DRT-0199]   Number of violations = 2395.
  [INFO DRT-0267] cpu time = 01:30:36, elapsed time = 00:09:40, memory = 41625.68 (MB), peak = 47420.68 (MB)
  [INFO DRT-0199]   Number of violations = 1563.
  [INFO DRT-0267] cpu time = 00:36:55, elapsed time = 00:05:49, memory = 40949.75 (MB), peak = 47420.68 (MB)
  Took 14324 seconds: detailed_route ... -droute_end_iter 5 -verbose 1 -drc_report_iter_step 5

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - M2 end-of-line keep-out
     - shorts (all layers)
     - wall time
   * - 1
     - 111,058
     - 30,441
     - 19,297
     - 51 min
   * - 2
     - 35,646
     - 9,294
     - 5,587
     - 65 min
   * - 3
     - 32,782
     - 7,935
     - 5,139
     - 56 min
   * - 4
     - 5,547
     - 1,083
     - 1,203
     - 38 min
   * - 5
     - 2,395
     - 441
     - 568
     - 10 min
   * - 6
     - 1,563
     - 285
     - 376
     - 6 min

The first round took 31 minutes in rac09dac. Here the router held about
47 GB and up to 22 GB of swap, and the first three rounds, which pass over
the whole block, took about an hour each. The second removed two thirds of
the violations and the third only 8%. The fourth, the first that works only
around the violations, cut them by 83% to 5,547, and the fifth and sixth
took them to 2,395 and 1,563 in 16 minutes together, with 1,769,261 um of
wire. About 40% of what is left sits on M2 next to the cell pins. The
router took 14,324 s in all, pin access included. It wrote its database as
this work landed, and fill, the finish stage, the GDS and the sign-off run
stopped with the session, so the timing, DRC and LVS of this route are
unknown.

The flow keeps six rounds (commit 1291c4c had set two after the third
round's small gain, and is undone). With the stage times of this run a
whole ``make signoff`` would take about 6 hours, so the next release
run has to start at the beginning of a working day. Less swap (fewer
threads for the router) or less congestion in the engine and slot-reader
hotspots (``runs/10_hold_buffers_and_hotspots.rst``) would shorten it.

ECO stage
---------

Commits c2269bf and a9e5252 extend the ECO stage. It buffers each scan port
that meets a chain flop directly, repairs slew and capacitance before
setup, keeps the hold buffers, repairs hold with the smaller margin on the
scan inputs, and, if the router stops on a pin without an access point
(DRT-1231), removes the wires of the nets around each changed cell and
routes once more. The port buffers were tried on the placed database of
this run: 30 were added (all 16 ``scan_out`` and 14 ``scan_in``), and
legalization moved no cell more than 0.2 um. The stage has not run on a
routed database. It stays out of ``make route`` until it has.

Not done
--------

No finish stage, GDS or sign-off run followed, because the router had not
ended. The figures of the sign-off table in the README are still those of
so_rac09dac.

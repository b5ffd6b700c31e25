One uninterrupted make signoff from a clean checkout
=====================================================

Run rd0d1a9a is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` in a
fresh clone of commit d0d1a9a (RTL 4ba4517) with an empty ``build/``. It ran
every stage to GDS, the whole ``signoff run signoff/kemi_txbm.toml`` (run
so_rd0d1a9a), the bump check, the own checks and the hand-off views in one
go, 330 minutes, and ended with exit status 2 because checks failed. No
step was run by hand. The build folder stood on the machine of that
session, which has since been replaced; the figures below were read from its
``make_signoff.log``, the stage logs and the sign-off report at the time,
and only they are kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 9 min
     - 114,197 cells
   * - floorplan and placement
     - about 23 min
     - as v4 (same RTL and placement settings)
   * - clock tree
     - 19 min
     - setup +10.8 / +40.4 ps, hold -70.7 ps on 118 endpoints after the
       tree (the same figures as trial v5d)
   * - global route
     - not noted
     - first route 2,128 overflows, 2,107,602 um of wire; after the
       stage's repair setup +30.3 / +33.8 ps and hold +5.4 / +10.1 ps, no
       violation on the routed estimate
   * - detailed route, one round
     - about 90 min
     - 115,557 violations at the end of the round (DRT-0199), peak memory
       46.8 GB
   * - finish and report
     - 14 min
     - 140,754 placed cells, 24,633 um2 of cells, 64.9% utilization

The flow of d0d1a9a repairs hold at 10 ps on every endpoint; the smaller
margin on the scan inputs (commit 3e6e007) came after it.

Sign-off run so_rd0d1a9a
------------------------

Verdict SIGNOFF FAIL, 22 checks passed.

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - pass
     - lock, size, design, placement, grid, structure, bench (16 of 16),
       coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings,
       macros, power (72.5 mW), ir (14.97 mV, 2.38%), parasitics, corners,
       goals, sdc, constrained, exceptions
   * - fail
     - clocks: its only failing item was the pending row
       ``kemi_txbm:clocks``, under which nothing failed any more (clock-pin
       slew at most 52.8 ps, port-register skew 58.9 ps); the row is removed.
       record: 25 figures of the run are not in ``runs/signoff.csv``, and
       the wire length (1.806e6 um) is 3% above the recorded 1.754e6 um
   * - open (pending)
     - routing (90,482 router violations, 16,488 shorts, 29,334 M2
       end-of-line keep-outs), drc (3 of 25 rule items pass, 3,325
       violations), lvs (4,422 shorts, VDD to VSS among them), slack,
       electrical
   * - N/A
     - frozen, antenna, rebuilt, levels, faults

Slack: setup -77.8 ps on 13 endpoints in func at SS, from
``u_context/s1_channel[0]`` to ``u_engine/x2_half``; hold -4.2 ps on 2
endpoints at FF, on SI pins of engine scan flops
(``u_engine/g_channel[93].pages[1]/SI``); hold +2.2 ps at TT and +7.4 ps at SS, and
shift-mode setup +661 ps. Against the global-route estimate
(+30.3 ps setup, +5.4 ps hold) the unfinished detailed route lost about
108 ps of setup.

Electrical: 1,220 pins over the slew limit at SS, worst 424 ps at
``u_engine/place15528/A`` (332 ps at TT, 358 ps at FF); port_buffers: 16 scan
ports meet logic with no buffer between.

Other figures of the run: 144,859 timed endpoints, clock latency 562 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-scan
     - pass: 16 chains, 30,151 flops, 4,766 shift cycles
   * - check-xprop
     - pass
   * - check-util
     - pass, 64.9%
   * - check-slvt
     - fail: one sequential cell is not LVT, ``u_host/stop_valid``
       (SDFHx2_ASAP7_75t_R), although the flow bars every RVT and SLVT
       sequential cell; instances 54,010 LVT, 71,194 RVT and 15,550 SLVT
       (11.0%, within the 32% bar). The repair step that put it there was
       not found; commit ac09dac puts any such cell back on its LVT twin
       after each repair and names it in the stage log
   * - check-skew
     - fail: insertion 636 ps on clk_core and 264 ps on clk_fabric against
       the plan's 450 and 150 ps
   * - check-regions
     - fail: 18,932 host, 15,692 channel, 1,426 half-A and 2,217 half-B
       cells outside their columns
   * - bumps-check
     - pass
   * - hand-off
     - every view written (GDS, LEF, SPEF, netlist, slow and fast Liberty,
       SDC of both modes); not read back by another tool

The picture of the routed layout in the README (``doc/kemi_txbm_route.png``)
is this run's final GDS, drawn by ``flow/route_picture.py``.

What it decided
---------------

* ``make signoff`` runs end to end from a clean checkout without a step by
  hand; the missing copy step of the clean build of 91396cc (commit cffdcf4) is
  no longer needed by hand.
* The tree-stage changes of v5d hold after routing for the clock pins: the
  clocks check has nothing left under its pending row.
* The detailed route is what stands between this layout and sign-off:
  slack, electrical, lvs and drc misses all sit on nets that one round of
  the router left unfinished. The next routed build needs less congestion
  (v6a: 1,868 first-route overflows against 2,128 here) and the ECO stage.

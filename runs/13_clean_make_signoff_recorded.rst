Second clean make signoff, recorded
===================================

Run rac09dac is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone of commit ac09dac (RTL 4ba4517)
with an empty ``build/``, on a new machine with nothing else running. It
took about 2 h 25 min: the flow 93 minutes (synthesis 5, placement 16, clock
tree 11, global route 19, one round of detailed routing 31, finish 9), the
sign-off run (so_rac09dac) 50 minutes, then the bump check, the own checks
and the hand-off views. Exit status 2, since checks failed. Against
rd0d1a9a (``runs/12_clean_make_signoff.rst``) the flow differs by the hold
margins of commit 3e6e007 and the LVT guard of commit ac09dac.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup / hold
     - clk_fabric setup / hold
     - other
   * - clock tree, after repair (4_cts_timing)
     - +14.6 / -7.1 ps (2 endpoints)
     - +40.4 / +4.0 ps
     - before repair -123.7 / -115.8 ps (4,540 hold endpoints)
   * - global route, first route (5_1_grt_routed_timing)
     - -47.1 / -35.3 ps
     - +14.4 / -6.4 ps
     - 1,868 overflows (M2 543, M4 708, M6 590), 2,079,922 um
   * - global route, after repair (5_1_grt_timing)
     - +21.6 / -3.0 ps (2 endpoints)
     - +33.9 / +4.0 ps
     - the same figures as trial v6a, so the stage repeats
   * - detailed route, one round
     - 
     - 
     - 111,058 violations (DRT-0199), 1,848 s, peak 48.8 GB

The LVT guard put two scan flops back on LVT at the global-route stage
(``keep_sequential_lvt 5_1_grt`` in the log): ``u_host/stop_valid``
(SDFHx2_R) and ``u_reader/stage_low[3]`` (SDFHx3_R). The guard found nothing
after placement or the tree, so the stage's repair on the routed estimate
is what swaps flops to RVT.

Sign-off run so_rac09dac
------------------------

SIGNOFF FAIL, 22 passed; failed: clocks (only its pending row
``kemi_txbm:clocks``, still in commit ac09dac and removed since; nothing
fails under it: clock-pin slew at most 55.3 ps, port-register skew 59.2 ps
core and 49.9 ps fabric against 62.5 and 50); open: routing, drc, lvs,
slack, electrical; N/A: frozen, antenna, rebuilt, levels, faults, record
(30 figures written to ``runs/signoff.csv``, nothing to compare).

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - slack
     - setup -87.2 ps at SS on 25 endpoints (``u_context/s1_channel[5]`` to
       ``u_engine/x2_state[2]``); +179.5 ps at TT, +250.2 ps at FF; hold
       -10.4 ps on 26 endpoints at FF and -3.8 ps on 2 at TT, SI pins
       (``u_context/s3_refill`` to ``u_refill/queue_q[55]/SI``); shift setup
       +660.8 ps
   * - electrical
     - 1,157 slew misses at SS (worst 561 ps on SE pins of clock-gate clones
       in ``u_engine/g_channel[115]``), 309 at TT, 328 at FF; 16 scan ports
       meet logic with no buffer
   * - routing
     - 4 of 45 items pass; 85,776 router violations; no open net
   * - lvs
     - 4,126 shorts, VDD to VSS among them
   * - drc
     - 3 of 26 items pass; 3,187 markers judged on 128 of 637 windows
   * - power, ir
     - 72.4 mW (clock 25.6 mW, macros 33.7 mW); 14.97 mV, 2.38%
   * - bench, coverage, mutants
     - 16 of 16; lines 99.8%, branches 99.3%; mutants 86.7%, control 75%;
       the bench runs took 49 s in all
   * - size
     - 114,197 cells after synthesis, 134,277 placed, 23,970 um2 of cells,
       63.8% utilization

Own checks: check-scan, check-xprop, check-slvt (SLVT 11.6%, every
sequential cell and clock gate LVT), check-util (63.8%) and bumps-check
pass; check-skew fails (insertion 638 and 274 ps against 450 and 150 ps),
check-regions fails (the same counts as rd0d1a9a). The hand-off views were
written.

What it decided
---------------

* The LVT guard works and ``check-slvt`` passes; the RVT flops came from the
  repair on the routed estimate.
* The smaller hold margin on scan inputs holds through the whole flow: 6,477
  fewer placed cells than rd0d1a9a (134,277 against 140,754), cell area
  -2.7%, 1,868 first-route overflows against 2,128, and the router's round
  ends with 111,058 violations against 115,557. The detailed route still
  decides every open item; one round is far from clean, and the ECO stage
  has not run.
* ``runs/signoff.csv`` now holds this run's 30 figures (written by ``signoff
  run --record``), so the record check compares later runs with it.

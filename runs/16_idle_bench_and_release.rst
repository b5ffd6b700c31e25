Idle bench time and the six-round release run
=============================================

The machine had been replaced again, so ``build/`` started empty. Before any
other job started we measured the bench on the idle machine, then started
the release run of commit a561026 (run ra561026).

Bench on an idle machine
------------------------

Run bench_idle is ``signoff run signoff/kemi_txbm.toml --only
lock,design,bench -j 3`` on commit a561026, with nothing else running (load
average 1.8 over the last minute when it ended). It passed, 16 of 16 items,
and the bench check reported 62 s. Of these, Verilator took 12.6 s to
convert the sources and the C++ compile about 29 s with 3 jobs. The twelve
runs then took 14 s of wall time at three at once. Each run prints its own
CPU time:

.. list-table::
   :header-rows: 1

   * - run
     - CPU (s)
   * - ``workload``
     - 6.87
   * - ``registers``
     - 5.45
   * - ``stalled_channels``
     - 4.84
   * - ``fabric_reset``
     - 4.12
   * - ``short_frames``
     - 3.47
   * - ``limit``
     - 2.52
   * - ``underrun``
     - 2.07
   * - ``core_reset``
     - 1.92
   * - ``backpressure``
     - 1.72
   * - ``rules``
     - 1.65
   * - ``overrate``
     - 1.37
   * - ``landing``
     - 1.06
   * - all twelve
     - 37.04

The twelve runs together take 37.0 s, under the 40 s of the goal, with
3 s of margin. The sign-off report gives the same sum as its figure
``rtl_simulation_s`` (37.04 s). The build of the bench is not counted in that goal. It takes
longer than the runs, and it is what made the earlier figures of 49 to
185 s, each taken beside a layout job.

Function checks with the page-97 phase
--------------------------------------

Commit 6bc9f69 adds a last phase to ``test=fabric_reset`` that cuts a read
landed in page 97 (run record 14, section Mutants). Run func_359bb46 is
``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit
359bb46, beside the placement and clock tree of ra561026. Every check passed:

.. list-table::
   :header-rows: 1

   * - item
     - func_final (653d84d)
     - func_359bb46
   * - bench
     - 16 of 16
     - 16 of 16
   * - ``rtl_simulation_s``
     - not recorded
     - 38.03 s
   * - lines, branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - mutants, whole draw
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 16 of 20
     - 17 of 20
   * - mutant 100
     - survived
     - caught in ``test=fabric_reset``

The survivors are now 28 in the whole draw and 94, 99 and 103 in the
control draw, each with its reason in run record 14. Mutants 16, 22, 29
and 109 are still caught only through the underrun of the restarted
channel in ``stalled_channels``. The mutant check took 1,012 s at 3
threads. The twelve runs take 38.0 s of CPU together with the new phase,
still under 40 s. That figure comes from a run beside the layout job, but
it counts CPU time, which the other job changes little.

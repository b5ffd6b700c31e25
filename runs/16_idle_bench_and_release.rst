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
3 s of margin. The build of the bench is not counted in that goal. It takes
longer than the runs, and it is what made the earlier figures of 49 to
185 s, each taken beside a layout job.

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

Repeats of the bench time
-------------------------

Three hours later, after the release run and with nothing else running, we
repeated the bench check (``--only lock,design,bench -j 3``) on the same
machine. Swap had been cleared first:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``rtl_simulation_s``
   * - bench_idle, at the start of the session
     - a561026
     - 37.04 s
   * - bench_a561026_again
     - a561026
     - 41.07 s
   * - bench_a561026_b
     - a561026
     - 43.79 s
   * - bench_idle5, right after bench_a561026_b
     - 4445b7d (page-97 phase and link-record rule)
     - 42.93 s

The same bench took 11 to 18% longer than at the start, so the machine's
own speed varies by more than the 3 s of margin. The later changes of the
bench cost no time that these repeats can show. The 40 s goal is met on
the first measurement only, and is not met reliably.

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

Release run ra561026
--------------------

Run ra561026 is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone of commit a561026 (RTL 4ba4517)
with an empty ``build/``, the first whole build with six router rounds. The
stages up to the global route repeated rc2269bf and rac09dac exactly. The
router took its six rounds to the same counts as in rc2269bf, 111,058 down
to 1,563, in 6,037 s instead of 14,324 s, because nothing else ran beside
it and it swapped less (at most about 22 GB of swap, 47.8 GB peak in the
router's own count).

.. list-table::
   :header-rows: 1

   * - stage
     - ended after (min)
     - result
   * - synthesis
     - 4
     - 114,197 cells
   * - floorplan and placement
     - 18
     -
   * - clock tree
     - 25
     - setup +14.6 / +40.4 ps, hold -7.1 ps on 2 endpoints
   * - global route
     - 38
     - setup +21.6 / +33.9 ps, hold -3.0 ps on 2 endpoints
   * - detailed route, six rounds
     - 140
     - rounds of 21, 29, 23, 14, 4 and 3 minutes; 1,563 violations
   * - fill, finish, GDS
     - 149
     - 134,277 placed cells, 63.8% utilization
   * - sign-off run so_ra561026
     - 205
     - SIGNOFF OPEN, 23 passed

Sign-off run so_ra561026 gave SIGNOFF OPEN (not signed off): every item
that fails stands in ``signoff/pending``, and ``clocks`` now passes. Against
so_rac09dac, whose router had stopped after one round:

.. list-table::
   :header-rows: 1

   * - item
     - so_rac09dac (one round)
     - so_ra561026 (six rounds)
   * - router violations (routing)
     - 85,776, 4 of 45 items pass
     - 1,546, 4 of 34 items pass, 338 shorts
   * - LVS shorts
     - 4,126
     - 138
   * - DRC
     - 23 of 26 rule items fail, 3,187 markers
     - 6 of 9 rule items fail, 34 markers
   * - setup, func, SS
     - -87.2 ps on 25 endpoints
     - -106.8 ps on 33 endpoints
   * - hold, FF
     - -10.4 ps on 26 endpoints
     - -10.2 ps on 27 endpoints
   * - slew misses at SS
     - 1,157
     - 1,309
   * - wire length
     - 1.755 million um
     - 1.769 million um
   * - power, IR drop
     - 72.4 mW, 2.38%
     - 72.4 mW, 2.38%

The remaining router violations lie in the two hotspots of the first
global route: 1,246 of 1,546 in the engine between x 145 and 172 um below
y 32 um, and 288 in the slot reader between x 320 and 352 um. The worst
setup path is the one of so_rac09dac, ``u_context/s1_channel[5]`` to the
engine's ``x2_pages``. The fabric clock's port-register skew is 49.5 ps
against 50 ps.

ECO stage on the routed database
--------------------------------

The ECO stage ran for the first time on a routed database, a copy of
``5_3_fillcell.odb`` of ra561026 (``make eco FLOW_VARIANT=eco1
FLOW_THREADS=12``), while the sign-off run was still going. Its own
extraction read setup -106.8 ps on 33 endpoints and hold -10.2 ps on 25,
the figures of so_ra561026. It then added the 30 scan-port buffers,
repaired 168 slew misses with 178 buffers, repaired setup (156 cells
resized, 120 of them to a faster flavour), added 27 and 447 hold buffers,
set 11 sequential cells back to LVT, and removed the detailed wires of
1,069 of the 1,752 nets that it touched. In its detailed route the pin
access took 8 minutes, and the memory then grew through the first round. At
20% of that round the kernel stopped the process for lack of memory (76 GB
of address space with the sign-off run beside it)::

    Out of memory: Killed process 23594 (openroad.bin) total-vm:76657848kB, anon-rss:36079396kB

A second attempt (eco2) started once the sign-off run had ended, with only
function runs beside it. Its repairs came out the same. At 20% of the
router's first round the process held 44 GB and 77 GB of address space,
against about 34 GB at the same point of the full route, and the machine
had 31 GB in swap, so we stopped it before the kernel did.

A third attempt (eco3) ran the route in a process of its own (commit
4445b7d, ``flow/eco_route.tcl``) on the repaired database, with the 845
changed cells read from a file. That process started the router at 5.4 GB
against about 10 GB inside the repair session, but its first round still
grew faster than the full route's: 31 GB at 10% and 46 GB at 20%, against
20 and 34 GB. With 22 GB in swap and the function checks beside it, we
stopped it. The repairs of eco3 equalled those of eco1 and eco2, but its
legalization moved one cell 27 um.

Three lessons follow. The process that routes also holds the timing graph
and the extracted parasitics of both corners, which the full route's
process does not, so the route of the changed nets now runs in a process
of its own, which lowers the start but not the growth. The router's first round after the ECO covers the whole
block again and grows faster than the full route's, so the stage must run
alone and may still not fit in 47 GB. A route of the changed nets alone
needs a smaller router region or fewer changed nets. Its repairs also
warned that no parasitics were estimated (``EST-0027``, wire-load models
for the nets they change) and found 168 slew misses where sign-off counts
1,309 on the same layout. Why the two counts differ is not known yet.
None of these is settled yet, and the stage stays out of ``make route``.

Bench time and surviving mutants
================================

The bench check of so_rac09dac took 49 s for the twelve runs, against the
40 s that keeps gate-level runs and mutants short. The run record Bench
time put 94% of that time in the RTL model, so only fewer
simulated cycles help. It also found a fault of the bench in
``test=registers``. This record covers the fix of that fault, shorter
windows and traffic, and the mutant check on the shorter bench.

Bench fault at seed 3
---------------------

``test=registers`` sent every packet type from 0 to 15 that it took to be
unlisted, and type 5 among them. Type 5 is ``STOP`` in the interface
(section Queue manager doorbell stream), and its channel field held noise.
At ``+seed=3`` it stopped channel 190, which the drained-pool phase sets up
later, and the bench then judged that channel's reads as reads after
``STOP``::

    BENCH FAIL at 11722.870 ns: AXI read at 30be000000, 1 beats: channel 190 still reading 10798 ns after its STOP

The loop now sends only types 0 and 6 to 15, the ones that the interface
leaves unlisted (commit ef94f8d). ``registers`` passes at seeds 1 to 5.

Shorter runs
------------

We shortened the full-rate windows to what their statistics need (plan,
section Verification) and cut traffic that checks nothing more:

- ``workload`` window 10,000 cycles instead of 20,000 (5,000 slot words);
- ``limit`` window 1,000 requests instead of 2,000, still longer than one
  1,518-byte frame per channel;
- ``short_frames`` and ``stalled_channels`` windows of three calendar
  rounds (2,304 and 2,280 cycles) instead of about 4,600;
- ``STOP`` across a row copy in ``registers``: each delay of 0 to 15 cycles
  on two of the four channels instead of all four, 8 rounds instead of 16;
- a host latency of 40 ns while the drained pool of ``registers`` fills;
- four frames instead of five on the busy channels of ``fabric_reset`` and
  150 cycles instead of 300 after each of its four resets;
- one frame of 64 to 200 bytes instead of 64 to 400 after the last core
  reset, two frames of 300 to 600 bytes instead of three of 200 to 600 on
  the idle channels of ``underrun``, and two frames instead of three on the
  requested channels of ``rules``.

Starting the 384 channels one every 4 cycles instead of 8 was tried on
``short_frames`` and ``stalled_channels`` and gained nothing, because the
warm-up is bounded by the reads outstanding (up to 237 in the workload)
and the 800-cycle host latency, so the plan's start rule stays.

Simulated time per run at seed 1, from Verilator's own report (a core
cycle is 1.25 ns):

.. list-table::
   :header-rows: 1

   * - run
     - before (us)
     - after (us)
   * - ``workload``
     - 32.2
     - 19.6
   * - ``registers``
     - 19.2
     - 15.5
   * - ``fabric_reset``
     - 15.7
     - 11.9
   * - ``stalled_channels``
     - 14.7
     - 13.4
   * - ``short_frames``
     - 12.6
     - 9.8
   * - ``limit``
     - 9.7
     - 7.3
   * - ``underrun``
     - 8.4
     - 5.9
   * - ``core_reset``
     - 6.8
     - 5.5
   * - ``rules``
     - 4.9
     - 4.7
   * - ``backpressure``
     - 4.9
     - 4.9
   * - ``overrate``
     - 3.9
     - 3.9
   * - ``landing``
     - 3.0
     - 3.0
   * - all twelve
     - 136.0 (108,800 cycles)
     - 105.3 (84,200 cycles)

Bench time
----------

The machine ran a layout job throughout, so no figure here is from an idle
machine. Measured the same way one after the other, with one run at a time
at seed 1 (load average about 12):

.. list-table::
   :header-rows: 1

   * - bench
     - simulated
     - wall time of the twelve runs
   * - commit 1845f90 (bench unchanged)
     - 135.5 us
     - 71.2 s
   * - commit 653d84d
     - 105.0 us
     - 54.4 s

The bench check itself (``--only lock,design,bench -j 3``) reported 85 s for
the unchanged bench and 54 to 57 s for the shorter one, beside the same
job. Scaled by the simulated time, the 49 s of so_rac09dac become about
38 s: under the 40 s of the bench check, but short of the 34 s that we
aimed at for margin. The remaining time sits mostly in the warm-up of the
three runs with 384 channels (about 5,500 cycles each, bounded by the reads
outstanding and the host latency) and in checked traffic of ``registers``
and ``fabric_reset``.

Failures at seeds 1 to 5
------------------------

Every run was repeated at ``+seed=1`` to ``+seed=5`` on the bench as the
bench check builds it. Seed 1, the one that sign-off runs, passes
everywhere. Two runs fail at other seeds, both already at commit ef94f8d
with the plan's earlier windows:

- ``limit`` at seeds 3 and 5, idle results behind link records on channels
  deeper than 1 (plan, section Full-rate rule)::

      BENCH FAIL at 7158.225 ns: limit: 8 idle and 0 abort results in a window of 2000 cycles, where every request must get data

- ``stalled_channels`` at seed 3 (seeds 3 and 5 with the shorter windows)
  on its last read of ``DEEP_PAGES``::

      BENCH FAIL at 12414.475 ns: register 08 (DEEP_PAGES with the deep channels stopped or parked) reads 00000004, expected 00000000

  A trace showed the cause. The restarted deep channel, requested once in
  eight cycles while the other 380 channels run at the full rate, was
  aborted at word 10 of its frame although every row of that frame had
  landed 180 ns before. The 4 pages were its dropped rows, free about 70 ns
  later. The interface allows an underrun only when the staged data has run
  out, so commit 653d84d checks that channel for it. The run now fails at
  the underrun itself, at seeds 2, 3 and 5::

      BENCH FAIL at 12375.725 ns: channel 288 request at 12369.475 ns: abort at word 10 of frame 13, whose data had landed at 12059.870 ns

  This is open: either the block misses the per-channel limit with the
  other channels at the full rate, or the interface states the limit too
  widely.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` ran twice on
the shorter bench: func_58c1b28 on commit 58c1b28 and func_final on commit
653d84d, with the draw of the earlier runs. Both ran in a working copy
whose RTL, bench, constraints and sign-off files equal those of the named
commits, which differ from it only in the layout flow.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - so_rac09dac
     - func_58c1b28
     - func_final
   * - 16 (all)
     - engine, ``wake_hit`` of channel 199 inverted
     - survived
     - caught, ``DEEP_PAGES`` read
     - caught, underrun of the restarted channel
   * - 22 (all)
     - engine, ``wake_hit`` of channel 262 stuck at 1
     - survived
     - caught, ``DEEP_PAGES`` read
     - caught, underrun of the restarted channel
   * - 28 (all)
     - page table, ``write_select[21]`` inverted
     - survived
     - survived
     - survived
   * - 29 (all)
     - engine, hold update of one channel stuck at 1
     - survived
     - caught, ``DEEP_PAGES`` read
     - caught, underrun of the restarted channel
   * - 94 (control)
     - engine, ``kind2 == OP_FETCH`` stuck at 0 in the end of the drain
     - survived
     - survived
     - survived
   * - 99 (control)
     - page table, ``write_select[85]`` stuck at 1
     - survived
     - survived
     - survived
   * - 100 (control)
     - page table, loss term of page 97's progress gate stuck at 0
     - survived
     - survived
     - survived
   * - 103 (control)
     - slot reader, ``stage_open`` inverted in the logic of ``new_open``
     - survived
     - survived
     - survived
   * - 109 (control)
     - slot reader, ``s1_empty`` stuck at 0
     - survived
     - caught, ``DEEP_PAGES`` read
     - caught, underrun of the restarted channel

No mutant that so_rac09dac caught survives either run. Mutants 16, 22, 29
and 109 are caught in ``stalled_channels`` only, through the underrun of
the restarted channel described above: with them that underrun occurs at
seed 1, and without them it occurs at seeds 2, 3 and 5. These catches
therefore rest on a behaviour that the block shows without any mutant, and
they may come and go with changes elsewhere.

Both runs gave 29 of 30 over all modules (3 more proved equivalent) and 16
of 20 in control logic, against the bars of 26 and 14, with 99.8% of lines
and 99.3% of branches covered. func_final took 1,781 s for the mutants at 3
threads.

No test was written for three of the four control survivors, because no
sequence at the ports tells them apart from the design:

- 94 changes only when the engine may end its drain after a fabric reset:
  it ends with a fetch still in stage E2, which happens only when a fetch is
  decided in the cycle of the reset while no read is outstanding. That fetch
  is then issued after the reset instead of being drained as lost. The
  interface does not fix the outcome of a fetch that is decided inside the
  block but not yet at the port, and the bench accepts both (section Fabric
  reset alone).
- 99 and 28 mark a second page lost at every data beat with an error. A
  page joins its chain only once its read has landed whole, and the refill
  reads the lost flag only when no landed half is left to copy, which for a
  whole page is never before its release clears the flag. The page with the
  error beat is marked through the loss operation as well.
- 103 changes the open flag only for a row that is neither a frame's first
  row nor inside an open frame. The refill never stages such a row: the
  branch that drops it (slot reader, lines 273 to 275) is the one line of
  the reader that no run reaches, and a trace of ``landing`` with and without
  the mutant gave the same 1,080 results.

Mutant 100 stops a loss operation from marking page 97. Random resets do
not show it, because pages are taken lowest first and the reset runs hold
few pages, so their cut reads land in low pages. A last phase of
``test=fabric_reset`` now puts the cut in page 97 on purpose:

- four channels that are never requested hold 97 pages, one each and 93
  more under ``DEEP_LIMIT`` (``PAGES`` and ``DEEP_PAGES`` are checked at
  97 and 93), so the next data read lands in page 97;
- the first burst of a 384-byte frame on channel 45 is held at its fifth
  beat across a fabric reset (``PAGES`` reads 98 before it);
- the four channels are stopped, and channel 45 must abort the frame at
  word 8 with ``FRAME_DONE`` bit 59, send its next frame within 3,000 ns
  and leave ``PAGES`` and ``DEEP_PAGES`` at 0.

We applied the mutation by hand to a copy of the RTL (the loss term of
``progress_hit`` disabled for page 97 alone) and ran the bench check on it.
With the old bench all twelve runs pass. With the new phase
``fabric_reset`` fails at seeds 1 to 5, and the other eleven runs pass at
seed 1::

    BENCH FAIL at 16060.725 ns: timed out waiting for channel 45 to send the frame after the one cut in page 97

A trace of the mutant shows why only the next frame tells. The cut frame
still ends with an abort result at word 8 and both ``FRAME_DONE`` records
are posted, but the next frame never reaches the slot interface: channel 45 answers 293 requests with idle
until the bench gives up. The same change on page 96 passes every run, so
the phase reaches page 97 and no other. Without the mutation
``fabric_reset`` passes at seeds 1 to 5 and all twelve runs pass at seed 1.
The machine ran at a load average of about 3:

.. list-table::
   :header-rows: 1

   * - bench
     - ``fabric_reset`` simulated
     - ``fabric_reset`` CPU
     - CPU of the twelve runs
   * - before the phase
     - 11.8 us
     - 4.2 s
     - 37.3 s
   * - with the phase
     - 13.8 us
     - 4.9 s
     - 38.1 and 38.2 s

Not done
--------

- The bench time was not measured on an idle machine.
- Gate-level runs were not repeated with the shorter bench.
- ``limit`` and ``stalled_channels`` still fail at some seeds other than 1.
- The mutant check was not run again with the page-97 phase, so mutant
  100 is shown caught only by the mutation applied by hand.

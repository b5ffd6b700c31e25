Per-channel limit under full load
=================================

``test=stalled_channels`` failed at 14 of seeds 2 to 20 on commit 35189fb.
The restarted channel, requested once in eight cycles beside 380 channels at
the full rate, underran on rows that had landed long before::

    BENCH FAIL at 12223.225 ns: channel 288 request at 12216.975 ns: abort at word 16 of frame 12, whose data had landed at 11960.870 ns
    BENCH FAIL at 13418.225 ns: channel 288 request at 13411.975 ns: abort at word 108 of frame 9, whose data had landed at 12134.870 ns

The cause is the one traced in the run record Refill loop under full load.
With one copy in flight per channel, the loop from eligible to commit must
average 16 cycles at the limit, and under load it grew to 17 to 22 cycles,
most of them in the pick stages and the copy queue behind plain copies.

Fix
---

The design is in the specification, sections Rows held, Urgent copies and
Per-channel limit (commits 3686242, c4f552b and 48acbf6):

* A channel whose only copy in flight holds a single row may start a second
  copy once the reader has emptied its segment. Double copies, a frame's
  last half, abort markers, skips and released pages hold both rows, and a
  dropping or stopped channel gets no second copy.
* A channel that is sent a word while a copy of it is in flight is urgent
  until its next admission. Urgent channels are granted first by the group
  stage, loaded alone by the channel stage, have a fifth credit and queue
  entry of their own, leave the queue first and take F1 from a plain copy
  that has not started. Dropping and stopped channels are never urgent.
* The loop of an urgent copy is at most 14 cycles when no urgent copy or
  copy of its own channel is ahead of it and nothing holds its admission. The specification derives the 23, 19 and 15 cycles that a row
  inside a frame and a first row after a last row of two and of one word
  need, and lists the cases that the bound leaves open.

The first version granted the same urgent group again in every cycle while
its channel went through the later pick stages, because the group summaries
are registered. A plain channel at the limit then got no pick for over 20
cycles and ``test=limit`` failed at seed 1 with 240 idle and 2 abort
results. Groups whose urgent channel is already on its way are now left out
of the urgent summary.

Three weaknesses
----------------

Depth-1 first fetch. The engine counted any copy in flight as one row (the
busy flag), but a double copy brings two, so a first fetch could go with the
previous frame's last two halves still in flight. The refill now finds the
copies of the channel in S1 by comparing its number with the queue and F1
to F4, and gives the engine the rows they will stage (``s1_coming``). A
monitor outside the repository, bound into the bench, counted the rows in
flight at each first fetch of a depth-1 frame in ``test=landing``:

.. list-table::
   :header-rows: 1

   * - RTL
     - first fetches above the trigger plus one word, seeds 1 to 5
   * - 35189fb
     - 1, 2, 0, 0, 0 of 20 each (channel 10, 0 words staged, 2 rows in
       flight, limit 2 words)
   * - 48acbf6
     - 0 of 20 at each seed

Abort marker at F3. A row copy waits at F3 while the slot read holds its
segment macro, so a drop decided in that cycle reaches F3 before the commit
and the row is discarded. A marker writes no data and did not wait, so an
underrun decided in the cycle of the marker's F3 did not see it, and the
marker was committed after the frame was closed, which gives a second abort
result outside a frame. The marker now waits in the same way. This rests on
reading the RTL; no bench run produced the double abort before the fix.

Fabric reset. We followed every read that the engine has decided but that is
not yet on AR when ``rst_fabric_n`` falls: in the read queue (flushed when
``fabric_down`` rises), in the AR crossing FIFO (both pointers cleared in the
handshake before ``fabric_up`` rises again) and in the skid register
(cleared by the reset). Every such read is lost, and the drain turns its
outstanding-read entry into a lost or lost-header operation, so none is
issued after the reset. The interface allows both outcomes, and the RTL
always gives the first. The core side learns of the reset through a
synchronizer, up to about four core cycles late, and fetches decided in that
time are lost in the same way. The interface does not name that window.

Results
-------

The twelve runs on the bench binary of ``signoff run --only
lock,design,bench`` (``+period_ns=1.25``):

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - 35189fb
     - 48acbf6
   * - ``stalled_channels``
     - 1 to 20
     - 6 pass (fail at 2, 3, 5, 7, 8, 9, 11, 13 to 18, 20)
     - 20 pass
   * - ``limit``
     - 1 to 20
     - 20 pass, 153 idle results, all behind link records
     - 20 pass, 175 idle results, all behind link records
   * - ``workload``
     - 1 to 20
     - 20 pass, 16 to 25 pages at the peak
     - 20 pass, 16 to 25 pages at the peak
   * - the other nine
     - 1 to 5
     - 45 pass
     - 45 pass

A second monitor outside the repository measured the loop from the first
cycle in which a channel is eligible to its commit, by the urgency of the
copy at admission:

.. list-table::
   :header-rows: 1

   * - run
     - urgent copies
     - mean, max (cycles)
     - above 14 cycles
     - plain copies, mean, max
   * - ``stalled_channels``, channel 288, seeds 1 to 20
     - 1,002
     - 11.8, 16
     - 14
     - 277, 12.4, 21
   * - ``limit``, the four channels, seeds 1 to 5
     - 4,888
     - 12.3, 21
     - 373
     - 85, 13.4, 23

Loops above 14 cycles are those with an older urgent copy ahead or a wait
at admission. In ``limit`` the four channels are urgent together and their
copies queue behind each other, which the bound counts at 3 cycles each.

At seeds 21 to 40, ``stalled_channels`` passes 5 times on 35189fb and 20
times on 48acbf6, and ``limit``, ``overrate``, ``underrun``, ``registers``,
``fabric_reset``, ``landing`` and ``short_frames`` pass at all 20 seeds on
48acbf6. The 105 runs at seeds 1 to 20 and 1 to 5 took 105.8 s of CPU
before and 112.2 s after. ``limit`` gave 22
more idle results over the 20 seeds, all in the gaps that the interface
allows behind link records, and no idle or abort result elsewhere.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on commit
48acbf6 (run so_func)::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 98 s
    FAIL  mutants      1 of 2 items passed, 864 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Lines and branches are covered at 99.82% and 99.37%, the control draw
catches 16 of 20 (at least 70%), and ``rtl_simulation_s`` in its report is
12.3 s. The mutant check fails by one mutant. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the runs do not see it
   * - 16, 21
     - wake of engine channels 199 and 262 inverted, or always set
     - the wake only releases a hold, and every fetch is checked again in S3.
       Applied by hand to the RTL of 35189fb, both fail only
       ``stalled_channels`` at seed 1, through the underrun of channel 288
       that this change removes (abort at words 10 and 14 of frame 12)
   * - 30
     - the engine's S4 write always rewrites the hold flag
     - a fetch checks depth, trigger and rows in flight again in S3, so a
       hold flag that is cleared too often only adds fetch operations that
       find nothing to do
   * - 23
     - the urgent flag is set by a word sent while the channel drops
     - a dropping channel is sent words only before the abort row that
       started the drop, and none of its copies holds a single row, so the
       flag can only move its copies ahead in the picks, which no run
       measures
   * - 29, 101
     - frame-buffer writer's page decode of pages 21 and 85
     - the decode only marks pages lost that no later step reads, as before
   * - 95
     - the drain does not wait for a fetch in S2
     - as before
   * - 97
     - the refill's write row of channel 314 taken from row 0's valid bit
     - differs only when row 1 is the next row and staged while row 0 is
       free and a copy starts, which channel 314 does not reach in the runs
   * - 104
     - the reader's open bit inverted in the data decision
     - as before

``txbm_refill`` alone, Yosys with ``read_slang`` and ``synth -top
txbm_refill`` at ``CHANNELS`` = 384, LVT flops and RVT logic of the SS
Liberty, ``abc -D 1250``. The arrival is that of OpenSTA on the same
synthesis with ABC's buffering, at SS, with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - area (um2)
     - worst register-to-register arrival
   * - 35189fb
     - 14,039
     - 2,312
     - 1,750
     - 673 ps (``ready_q`` to ``next_after``, the group pick)
   * - c4f552b
     - 20,242
     - 3,176
     - 2,522
     - not timed
   * - 48acbf6
     - 20,061
     - 3,183
     - 2,537
     - 712 ps (F1 start to the queue entries), 707 ps at ``next_after``

The growth is 768 flops for the single and urgent flags of 384 channels and
their update, the second summary and the urgent load of the picks, the
fifth queue entry and the comparators that find copies of one channel. A
synthesis without the urgent flag gave 18,180 cells and one without the
second copy 17,484, both variants of c4f552b. Commit c4f552b with the
second copy's condition of 48acbf6 reached 1,013 ps in the queue control,
from the queue's valid entries through the comparison with the S3 channel
to the entry enables, which is why 48acbf6 keeps a thermometer of valid
entries and looks up the S3 channel a cycle early. The arrivals are not
comparable with the 461 ps of the run record Refill loop under full load,
which used another setup.

Not done
--------

* The pipeline model still has one copy in flight, so the second copy, the
  urgent order and the fifth queue entry rest on the bench runs and on the
  specification's own argument.
* The bound leaves frame starts open when an engine operation of the same
  channel or a held plain request meets the first row's copy, and several
  channels at the limit whose rows become eligible together. No run showed
  an idle result outside link records.
* The block was not synthesized or placed, and timing rests on the unit
  alone without wires. The refill's worst path is 39 ps longer than before.
* No bench case exercises the abort marker at F3 or the urgent order across
  several groups, and the bench was not changed.

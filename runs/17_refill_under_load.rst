Refill loop under full load
===========================

``test=stalled_channels`` passes at the bench's seed but fails at seeds 2, 3
and 5. A channel restarted after ``STOP`` is requested once in eight cycles,
the per-channel limit, while 380 other channels run at the full rate, and it
underruns on rows that landed long before::

    BENCH FAIL at 12375.725 ns: channel 288 request at 12369.475 ns: abort at word 10 of frame 13, whose data had landed at 12059.870 ns

We traced seed 3 in a Verilator build of commit a561026 with extra
monitors, and seeds 2 and 5 more briefly.

Cause
-----

The refill lets a channel have one copy in flight (``busy_q`` in
``txbm_refill``, set at admission and cleared at F4). A copy moves one
16-byte row, so at one request in eight cycles the loop from eligible to
commit must average 16 cycles at most. Unloaded it takes 10 to 11 cycles,
as the plan expects.

The running channels are in step, so in a burst every request (one each 2
cycles) empties a depth-1 channel's segment and asks for a double copy of
32 bytes. F1 waits for F2 to clear and for its bank phase, so the copy
pipeline delivers one copy every 2.4 to 2.7 cycles instead of one every 2.
In the burst of seed 3 from cycle 9,755 to 9,930 it made 68 copies in 175
cycles, 63 of them double. The copy queue then holds 2 or 3 copies, and the
pick stalls while fewer than 4 credits are left (``pick_room``). Each loop of
channel 288 grows to 17 cycles, 5 to 7 of them in the queue:

.. list-table::
   :header-rows: 1

   * - copy
     - eligible
     - picked
     - admitted
     - at F1
     - committed
   * - 1
     - 9,827
     - 9,830
     - 9,831
     - 9,841
     - 9,844
   * - 2
     - 9,845
     - 9,847
     - 9,849
     - 9,859
     - 9,862
   * - 3
     - 9,863
     - 9,865
     - 9,867
     - 9,876
     - 9,880
   * - 4
     - 9,881
     - 9,884
     - 9,885
     - 9,898
     - dropped

The levels seen by the slot reads fell from two rows to one, then to none at
cycle 9,898, when the fourth copy reached F1 in the cycle of the reader's
decision for word 10. Both rows were empty, so the reader returned abort and
the copy was discarded at F3. No copy was lost, stalled for good or
repeated, and the bench requested the channel exactly once in eight cycles.
Seeds 2 and 5 show the same mechanism, with loops of up to 21 and 22
cycles, and underrun at words 16 and 108.

This is a limit of the block's design, not a logic fault and not a fault of
the bench. Under full load the refill does not hold the per-channel limit of
one slot in four, which the plan and the interface state. The idle results
of ``test=limit`` at seeds 3 and 5 have other causes: the data of the frame
behind a link record came late (seed 3), and one landing came two cycles
before its request (seed 5).

Trial fix
---------

A trial on branch ``refill-second-copy`` (two commits on a561026, not
merged) changes the refill in two steps:

- a 2-bit count of rows held per channel replaces ``busy_q``, so that a
  second single-row copy may start while the first is in flight, once the
  reader has emptied the segment. A frame's last row, markers, double copies
  and discarded pages still hold both rows, so drops and ``STOP`` cannot
  leave a hole in the row order;
- a channel whose segment ran dry behind a copy is flagged until its next
  admission, and while any channel is flagged the group and channel picks
  choose among flagged channels only.

.. list-table::
   :header-rows: 1

   * - RTL
     - the twelve runs at seeds 1 to 5
     - failures
   * - a561026
     - 55 of 60
     - ``stalled_channels`` at 2, 3 and 5, ``limit`` at 3 and 5
   * - first step
     - 58 of 60
     - ``stalled_channels`` at 2 (word 26), ``limit`` at 3
   * - both steps
     - 59 of 60
     - ``limit`` at 3, the link record

``signoff run --only lock,design,bench`` passed on the trial. By a Yosys
synthesis of ``txbm_refill`` alone at the slow corner, the unit grows from
14,115 to 22,235 cells (2,312 to 3,084 flops), about 7% of the block, and
its worst path moves to the group pick, from 461 to 662 ps of arrival
without wires.

Not done
--------

The trial is not merged. It changes the refill's protocol, so the pipeline
model, the plan (sections Refill and Per-channel limit) and the review table
must follow it, and the row-order invariant under drops, ``STOP`` and
fabric reset rests only on the runs that passed. The engine's depth-1
trigger still counts one row in flight and would undercount by one. Flow
timing, gate-level runs, coverage and mutants were not run on it, and seeds
above 5 were not tried. The bench's boost falls on the same calendar
positions in every round (380 channels are a multiple of 4), so only 285 of
the 380 running channels were requested while it was on, which lowers the
load of that run.

Finished trial
--------------

The branch was reviewed line by line and finished in two more commits
(branch ``refill-second-copy``, head ac70eb1, on 14ce943). The review
found three cases that the first trial missed:

- a second copy behind a frame's first row while the channel was still
  dropping would discard the new frame's page. A dropping channel now gets
  no second copy;
- ``SETUP`` is accepted once the engine's page count reaches zero, which
  happens when the last copy is decided in S3, so a row of the old chain
  still in the copy stages could be committed into the restarted channel.
  This hazard is in the merged RTL as well. No run has shown it, and it
  rests on reading the RTL. The branch makes ``SETUP`` also wait for no
  copy in flight;
- the depth-1 fetch trigger counted one row for any copy in flight, and a
  double copy (also in the merged RTL) or a second copy brings two. In the
  60 runs the old count would have let 4 fetches go on a stale level.

.. list-table::
   :header-rows: 1

   * - check on the finished branch
     - result
   * - the twelve runs at seeds 1 to 5
     - 59 of 60, only ``limit`` at seed 3 (before the link-record rule)
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - bench 16 of 16, 99.8% of lines and 99.3% of branches, mutants 24 of
       30 over all (the bar is 26) and 17 of 20 in control
   * - ``txbm_refill`` alone (Yosys and OpenROAD, SS, no wires)
     - 22,105 cells against 14,115, arrival at ``next_after`` 594 ps
   * - ``make cts`` on the branch
     - 126,752 cells against 114,205, core 491.3 x 122.6 um, setup +27.8 ps

The mutant check fails on the branch. Mutants 17, 23 and 32 of its draw
(engine wake and hold) were caught before only through the underrun that
the fix removes, and 4 and 28 sit in the new urgent pick, which no run
stresses across several groups. So the branch is not merged. Before it can
be, the bench needs cases for those mutants, the pipeline model must allow
the second copy, and the flow must be run past the clock tree (``r2_empty``
kept 30.7 ps of setup after the tree, at the 30 ps margin).

We then looked for bench cases that tell the five survivors apart at the
ports, and found none. Each changes which channel a pick serves first, never
what a decision does:

- 17, 23 and 32 act on the engine's hold flag of channels 199, 262 and 216.
  The flag only keeps a channel out of the fetch pick until its fetch has
  been decided. Every decision checks depth, trigger and rows in flight
  again in S3, so a channel picked too often makes decisions that find
  nothing to do. With 17 and 23 the flag is cleared in nearly every cycle
  in which the channel holds no page, so no wake can be lost. With 32 the
  flag takes the hold written for any channel, which a later write with the
  hold clear undoes.
- 4 and 28 act on the refill's urgent pick of channels 347 and 46. In the
  netlist of the draw, 28 keeps ``hurry_q`` of channel 46 at 1 for good, not
  only at reset. Both only move one channel ahead of the round robin, or
  back into it, while it is eligible.

We tried a lone depth-1 channel (216 in a class with trigger 3, one request
in 64 cycles, 60 ns host reads) beside a depth-1 channel that waited on a
full segment and was sent ``KICK`` every 32 cycles, so that its hold writes
would reach 216. Mutant 32 was applied by hand to a copy of the RTL and the
engine's picks and wakes of channel 216 were printed:

.. list-table::
   :header-rows: 1

   * - RTL
     - picks of channel 216
     - wakes
     - idle or abort results of channel 216
   * - refill fix
     - 4 (header and three data fetches)
     - 10
     - 0
   * - with mutant 32
     - 31
     - 10
     - 0

The 80-byte frame was sent whole in both. The phase took 2 us of
simulation, about 0.65 s of CPU in ``landing``, which the 40 s budget cannot
carry for a case that catches nothing, so it was not kept. Mutants 17 and 32
also pass ``stalled_channels`` and ``short_frames`` at seed 1, and 32 passes
``stalled_channels`` at seed 2. A catch would need a run that loads the
fetch or copy picks to the edge of the full-rate rule, so that a few lost
picks turn into an idle result. Mutants 4, 23 and 28 were not
simulated.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the branch
head, with the bench unchanged, left the same nine survivors::

    FAIL  mutants      1 of 2 items passed, 1074 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Control logic gave 17 of 20, and coverage 99.8% of lines and 99.3% of
branches. The twelve runs took 40.6 s of CPU in that run, at a load average
of about 17, against 38.2 s measured before on a quieter machine.

Pipeline model
--------------

The pipeline model was extended to the finished trial on branch
``refill-model`` (not merged): rows held per channel, the second copy and
its row, the cases that hold both rows, the urgent pick, a four-entry copy
queue, ``STOP`` and ``SETUP`` through the context pipeline. Cut down to fit
five minutes a run, the correct model passes (10.7 million states in 172 s,
and 11.4 and 6.7 million for the ``STOP`` and lost-read runs), every
earlier fault variant still fails, and six new ones for the second copy
fail as expected. On the first trial it found two faults, both fixed on the
finished branch: a second copy that reads the drop flag one cycle before
the frame start ahead of it ends the drop (25 cycles), and ``SETUP``
accepted while a copy of the stopped chain is still in flight (16 cycles).
The second one also fails with the merged one-copy rule, so it is a fault
of the merged RTL (``setup_accept`` in ``txbm_desc_engine`` checks only
pages and staged rows). No bench case reproduces it yet.

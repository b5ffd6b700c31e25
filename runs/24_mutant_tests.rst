Tests for surviving mutants
===========================

The sign-off mutant check on commit 14fbc0d caught 25 of the 30 mutants of
the draw over all modules, one short of the bar of 26, and 16 of 20 in
control logic against a bar of 14. The survivors of the full draw were:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 16
     - engine, ``wake_hit`` of channel 199 inverted
   * - 21
     - engine, ``wake_hit`` of channel 262 stuck at 1
   * - 23
     - refill, ``!dropping_q`` stuck at 1 in the set term of ``urgent_q``
   * - 29
     - page table, ``write_select[21]`` inverted
   * - 30
     - engine, ``state_hit && !hold_keep`` stuck at 1 in the update of
       ``hold_q``

This record adds one bench phase for the engine's hold flags and explains
why no test was written for the other survivors. The RTL is unchanged.

Hold flags of the engine
------------------------

The engine holds a channel out of its fetch pick while the channel cannot
fetch, for example a depth-1 channel whose segment is above its trigger. A
slot read that brings the segment down to the trigger wakes it. The hold is
only a filter on the pick, because the decision stage checks depth, trigger
and the deep limit again for every fetch it is given.

Mutants 16 and 21 do not stop the wake. An inverted or stuck wake hits its
channel in every cycle, so the channel is never held while it has no page.
The engine then keeps picking it for fetch operations that find nothing to
do, and each of them takes an operation slot that a landing or another
channel's fetch could have used. In the twelve runs the channel is one of many eligible channels,
so it gets only its round-robin share of the picks. A channel that is never
woken is the opposite fault, and the bench already catches it (below).

The new phase of ``test=landing`` makes the wasted picks count. Every channel
is set up on a 96-byte frame in a depth-1 class (``CLASS3`` = 0x0000_1001,
trigger 1, 32-byte chunks) and is left out of the calendar. Once its first
32 bytes are staged its segment is above the trigger and it holds no page,
so the unmutated engine holds it. Then one group of 32 channels runs at the
full rate, a request every two cycles, on three frames of 128 to 256 bytes
each (at least 5 bytes a cycle under the full-rate rule) with host reads
returning after 80 ns. After every channel of the group has finished its
parked frame, a window of 1,024 cycles opens, and every request in it must
get data. The group is then stopped. Groups 0 and 1 work in turn, and group
0 is parked again before group 1 starts, so every channel is a held one in
at least one round. Finally every channel is stopped.

The 32 reads of a round return in order, so a read can be answered 1 to 2 ns
after the host's latency. The phase therefore holds the host to the rule's
800 cycles instead of its own latency.

Mutants applied by hand
-----------------------

Each mutation was written into a scratch copy of the RTL outside the
repository and built with the bench as the bench check builds it. The
twelve runs ran at seed 1 with the old bench, and ``landing`` ran with the
new phase:

.. list-table::
   :header-rows: 1

   * - change
     - twelve runs, old bench
     - new phase, seed 1
   * - wake of channel 199 inverted (16)
     - all pass
     - group 0: 18 idle results, group 1: 7
   * - wake of channel 5 inverted
     - not run
     - group 0 clean (channel 5 works), group 1: 14 idle results
   * - wake of every channel inverted
     - ``workload``, ``short_frames`` and ``stalled_channels`` fail
     - not run
   * - wake of channel 0, 199, 262 or 383 stuck at 0
     - ``workload`` fails for each, and ``short_frames`` or
       ``stalled_channels`` as well
     - not run
   * - hold update of channel 199 stuck at 1 (30)
     - all pass
     - not run
   * - hold update of every channel stuck at 1
     - ``workload``, ``short_frames`` and ``stalled_channels`` fail
     - not run
   * - ``!dropping_q`` stuck at 1 on every channel (23)
     - all pass
     - not run

With mutant 16 the phase fails at seeds 1 to 4 (7 to 18 idle results a
window), for example::

    BENCH FAIL at 12091.975 ns: group 0 beside held channels: 18 idle and 0 abort results in a window of 1024 cycles, where every request must get data
    BENCH FAIL at 15443.225 ns: group 1 beside held channels: 7 idle and 0 abort results in a window of 1024 cycles, where every request must get data

Without a mutation both windows show 512 words, no idle and no abort result,
at every seed from 1 to 20, and all 240 runs of seeds 1 to 20 pass.

Other survivors
---------------

Mutant 30 replaces one channel's hold flag by the hold value of whatever
operation writes the state, in every cycle. Because the hold only filters
the pick, this moves the channel's picks by a few cycles in either
direction. With it on channel 199 by hand, that channel alone on a 128-byte
frame, requested every two cycles, presented its data reads 3 to 4 ns
earlier and sent the same data and abort results as without it.
The drawn mutant's channel is not named in the check's report.

Mutant 23 lets a channel become urgent when it is sent a word while its
drop is still set. By the plan's table of refill flags a drop ends when the
next frame's first row commits, and a request decided in that cycle is
answered from the row by forwarding, so we expect this in that cycle only. The flag is cleared again at
the channel's next admission, and its one effect is that this copy goes
ahead of plain copies. That costs another channel at most the 3 cycles of
one older copy ahead (plan, section Urgent copies), which breaks the loop
bound only in its tightest case, the first row after a one-word last row.
We found no sequence that lines these up and wrote no test.

Mutant 29 marks page 21 lost at every error beat and drops the writer's
mark on page 21 itself. The run record on the survivors of the 41fc912 draw
showed that no mark of this kind is seen at the ports, with the twelve runs
passing on RTL copies that mark every page or none.

Bench time
----------

CPU of the runs at seed 1, one at a time beside other runs of the same
batch (4 at once):

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``landing``
     - 0.63 (6 us simulated)
     - 1.42 (15 us simulated)
   * - all twelve
     - 12.1
     - 12.9

The figures before come from a bench check (``--only lock,design,bench``)
on commit 14fbc0d, and those after from the seed-1 runs of the batch above,
so the two sets were measured under different loads.

Mutant check
------------

Run so_func is ``signoff run signoff/kemi_txbm.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit e31b5f0 (RTL of commit
48acbf6, so the draw is unchanged). It ended SIGNOFF PARTIAL with all five
checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - commit 14fbc0d
     - commit e31b5f0
   * - bench
     - 16 of 16 items
     - 16 of 16 items, 85 s (17.6 s of CPU for the twelve runs, beside the
       coverage build)
   * - coverage, lines and branches
     - 99.8% and 99.4%
     - 99.8% (1,656 of 1,659) and 99.4% (627 of 631)
   * - mutants, all
     - 25 of 30 (83.3%, bar 85%), fails
     - 27 of 30 (90%), passes
   * - mutants, control
     - 16 of 20 (80%, bar 70%)
     - 16 of 20 (80%), 815 s for the mutants

Mutants 16 and 21 are now caught in ``test=landing``, and no other verdict
changed. The survivors are 23, 29 and 30 of the full draw and 95, 97, 101
and 104 of the control draw. The new phase does not catch the drawn mutant
30, whose channel the report does not name.

Not run
-------

* Mutants 30 and 23 were applied by hand only with the old bench. The sign-off
  check shows that the new phase leaves the drawn 30 and 23 alive.
* Mutant 30 stays without a test, and no sequence is known that shows it at
  the ports. The control survivor 97 (slot reader, ``next_row_q[314]``
  stuck at 0 in the segment write row) was not analysed.
* Gate-level runs were not repeated with the new phase.
* The new phase ran at seeds 1 to 20 only.

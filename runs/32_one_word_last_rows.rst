Four channels at the limit with one-word last rows
==================================================

``test=limit_one_group`` runs four channels at the per-channel limit whose
frames end in a last row of one word at about the same time. On commit
de13ee2 it failed at 7 of seeds 1 to 10 with the channels in two refill
groups (225, 246, 264 and 285), at 1 of 10 in four groups and at none in one
group. Five of the seven gave an idle result after a one-word last row and
two an abort at word 2::

    BENCH FAIL at 12633.225 ns: channel 225 request at 12626.975 ns: idle before frame 5, where every request
    must get data, 8 cycles after the last word before it, with 0 link records between
    BENCH FAIL at 42125.725 ns: channel 246 request at 42119.475 ns: abort at word 2 of frame 18, where every
    request must get data (its data landed at 40090.870 ns, 1623 cycles before the request)

We read the failures in a scratch copy of the testbench, outside the
repository, that logs eligibility, picks, admissions, F1 starts and commits
of the four channels. Bench runs use Verilator 5.046 and ``build.sh``.

Idle results
------------

The first row of the next frame becomes eligible when the row ahead of the
last row is consumed and must commit 15 cycles later. At seed 1 (two
groups) it took 17 cycles on channel 225:

* Channel 225 became eligible 2 cycles before 246 in group 7. The group was
  granted for 225 and loaded in the cycle in which 246's row was freed, and
  the pointer, behind 225 since the round before, picked 246.
* 246 then waited two cycles in the request register for a landing of its
  own channel in S1 to S4, so 225 was picked 6 cycles after it became
  eligible and admitted after 7.
* In F1 it followed 246. Frame ends on alternating banks started 3 cycles
  apart, and its F3 met a slot read.

The order repeated in every round, so 225's copies were picked 5 or 6
cycles after eligibility for the whole run. At the other failing seeds the
first row took 16 to 20 cycles, from the same early pick or from F1 starts
3 cycles apart behind three other frame ends (seed 2 in four groups: picked
after 3 cycles, started in F1 after 13).

Aborts at word 2
----------------

The frame's second row is not a frame end. At seed 7 channel 246's second
row reached F1 and was sent back by the first rows of 264, 285 and 225 in
turn, each arriving while it waited for its bank phase. It started in F1
about 20 cycles after it became eligible, and the request for word 2, 23
cycles after, found the segment empty.

Copy-loop count
---------------

The count had modelled F1 as one start every three cycles and let no copy
enter the request register before *E* + 4, so it missed both cases. It now
follows F1 cycle by cycle over every bank and slot-read pattern. With the
first three changes below but not the marking, it gave 26 cycles for a copy
passed by frame ends, and with copies entering at *E* + 3 it gave 22 cycles
for a frame end, both at admission waits of 2 cycles.

Mend
----

All in ``txbm_refill``:

* An urgent load leaves out the channels sent a word in that cycle or the
  one before, so a copy enters the request register no earlier than
  *E* + 4 and the pointer no longer picks it ahead of the older channel
  that the grant was for.
* F1 starts a read while F2 holds the previous one when a slot read takes a
  macro in that cycle, so reads on the two banks can go back to back.
* A plain read in F1 does not start while the urgent operation in S3 takes
  F1 from it.
* An urgent operation that a frame end sends back from F1 is marked and is
  not sent back again.

With the back-to-back start alone (scratch bench), ``limit_one_group`` in
two groups still failed at seeds 1 and 4 on channel 225, because of the
early pick. The refill alone, Yosys with ``abc -D 1250`` at CHANNELS 384:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - longest path to group_bits, request_channel, next_grant (cells)
     - the same, generic gates
   * - de13ee2
     - 22,026
     - 10, 10, 10
     - 16, 18, 21
   * - this landing
     - 21,561
     - 10, 11, 11
     - 17, 21, 23

The exclusion sits on the load of ``group_bits`` only. The cones of
``request_channel`` and ``next_grant`` are unchanged, so their differences
come from the mapping. The longest path to any other register grew from 10
to 11 cells and from 21 to 26 generic gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - runs
     - de13ee2
     - this landing
   * - ``limit_one_group``, one, two and four groups, seeds 1 to 10 each
     - 0, 7 and 1 fail
     - all pass
   * - ``limit_fixed`` and ``limit_drawn``, one, two and four groups, seeds 1 to 5
     - all 30 pass
     - all 30 pass
   * - ``class_row_4``, ``_32``, ``_64``, ``_256``, ``limit_first_frame``, ``short_frames_full``, seeds 1 to 3
     - all 18 pass
     - all 18 pass
   * - the twelve sign-off tests, seeds 1 to 3
     - all 36 pass
     - all 36 pass

``make lint`` reports nothing on either commit.

Not run
-------

The count still allows one idle result after a one-word last row: with four
channels at the limit when a frame end waits 2 cycles for its admission
(16 cycles), and with two or three channels at the limit when the calendar
leaves slots empty (up to 17 cycles at waits of 1). No test builds these
cases. The pipeline model was not changed and still starts F1 only while
F2 is empty, and ``make model`` was not run. No synthesis by the flow,
layout, gate-level run or sign-off was run on this RTL.

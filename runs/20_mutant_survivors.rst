Surviving mutants of the 41fc912 draw
=====================================

Commits 41fc912 and 5be023f were trials of this pass, with the engine's
and the slot reader's per-channel state on enable muxes (run b of run
record 19). The per-channel registers of the landed RTL (commit 4e97cf4)
are written the same way, and its draw (func_ig) leaves 27, 95, 100 and
103, the mutants numbered 26, 95, 100 and 104 below. The bench phase of
5be023f landed as commit cb364b2.

The sign-off mutant check on commit 41fc912 met its bars with 28 of 30
mutants caught over all and 17 of 20 in control logic. Five mutants
survived. The mutants are drawn on a gate model of the RTL, and each is
named by the RTL line that its net comes from:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 26 (all)
     - page table, ``write_select[21]`` inverted
     - no difference at the ports
   * - 31 (all)
     - slot reader, core reset term stuck at 0 in the clear of channel 212's
       ``half`` bit
     - caught by the new phase of ``test=core_reset``
   * - 95 (control)
     - engine, ``kind2 == OP_FETCH`` stuck at 0 in the end of the drain
     - no difference that the interface fixes
   * - 100 (control)
     - page table, ``write_select[85]`` stuck at 1
     - no difference at the ports
   * - 104 (control)
     - slot reader, ``stage_open`` inverted in the else branch of
       ``new_open``
     - branch never reached

Mutants 95 and 104 are the ones that the run record Bench time and
surviving mutants analysed as 94 and 103. We checked their analysis again on
the present RTL and it still holds (below). Mutants 26 and 100 are new in
this draw, but the same record covered their class under numbers 28 and 99.

Core reset at an odd word
-------------------------

The slot reader keeps a ``half`` bit per channel that selects the word
inside the current segment row. Mutant 31 stops a core reset from clearing
it for channel 212. The interface (section Core reset alone) says that a
core reset clears every channel to never started, and the framer treats
every open frame as aborted, so the first data of a channel after the reset
must be word 0 of its new frame, with ``sop``. No run had a frame open at a
core reset on channel 212, and the runs that reset the core do so with at
most 16 channels in traffic.

The new last phase of ``test=core_reset`` does this for every channel at
once:

* each of the 384 channels gets a frame of 17 to 32 bytes, two segment rows,
  with even channels in a depth-1 class and odd ones in a depth-4 class;
* the calendar requests every channel until it has sent word 0, and then
  leaves it out, so that every channel has its frame open with its next word
  in the upper half of a row (the bench fails if any channel is not at
  word 1 when the reset is asserted);
* the core is reset for 8 cycles;
* every channel is set up again on a frame of 1 to 8 bytes and requested
  from the release on. Each must send that frame within 8,000 ns, and its
  first data must be word 0 with ``sop``.

With a stale ``half`` bit a depth-4 channel returns the upper half of the
row without ``sop``. A depth-1 channel fetches only while its segment holds
at most its trigger's words, and with the bit set it never fetches, so both
outcomes are covered. The idle results before the new data also show a
stale open flag, which would give an abort outside a frame.

Results, with the mutant taken from the draw's netlist and with the same
fault applied by hand to a scratch copy of the RTL on channels 213 and 383
(not committed):

.. list-table::
   :header-rows: 1

   * - design
     - ``test=core_reset``
   * - RTL, seeds 1 to 5
     - passes
   * - mutant 31 of the draw
     - fails
   * - ``half`` not cleared on channels 213 and 383
     - fails on both

The failing lines::

    BENCH FAIL at 17429.475 ns: timed out waiting for channel 212 to send its first frame after the core reset
    BENCH FAIL at 12294.475 ns: channel 383 request at 12288.225 ns: first word of frame 0 is 0000ba9ffce1c62b, expected 000066cfa323a2e2
    BENCH FAIL at 12829.475 ns: channel 213 request at 12823.225 ns: first word of frame 0 is 0055ba9ffce1c62b, expected 0062533a5fa785bc

The same fault on channel 0, which the earlier resets of the run keep in
traffic, already failed before the new phase.

Lost marks on other pages (26 and 100)
--------------------------------------

``write_select`` decodes the writer's page, and its only use is the lost
mark that an error beat sets on its own page. The two mutants mark another
page lost at every error beat (21 or 85), and mutant 26 also drops the
writer's mark on page 21 itself. Neither shows at the ports:

* the page with the error beat is marked again by the loss operation in S4,
  in the same cycle in which it joins its channel's chain, so the refill can
  never read it unmarked;
* reads return in order, so at an error beat every other page in use holds
  a read that has landed whole or no read yet, and a page joins its chain
  only once its read has landed;
* the refill uses the mark in three decisions. The abort marker needs a
  page with no landed half left to copy, which a whole page never is before
  its release clears the mark. Whether a channel has more to copy is already
  decided by a whole page's landed halves. A dropped page is released
  without copying only when it is not marked, so a marked one is copied row
  by row instead, and the copy stage discards the rows because the channel
  is still dropping.

A mark set on a free page stays until the page is next released, which by
the same reasoning changes nothing either. To check this beyond the two
pages, we ran the twelve runs at seed 1 on two scratch copies of the RTL:

.. list-table::
   :header-rows: 1

   * - page table change
     - twelve runs
   * - every page marked lost at every error beat
     - all pass
   * - no page marked by the writer, only by the loss operation
     - all pass

These cover every fault of the class on any page, so no test was written.
A phase with failed reads while most of the 128 pages are in use would pass
on both.

Reads decided at a fabric reset (95)
------------------------------------

The engine ends its drain after a fabric reset once no read is queued,
outstanding or in its pipeline. Mutant 95 leaves out a fetch in stage E2.
Picks stop when the bridge reports the fabric down, so a fetch can be in E2
while the drain could otherwise end only if it was picked in the last cycle
before that, and only if no other read was outstanding. With the
mutant that read is queued after the drain and issued once the fabric is up.
Without it the read is drained as lost: a header read is issued again, and
a data read aborts its frame with ``FRAME_DONE`` bit 59.

For a header read both give the same ports. For a data read the interface
(section Fabric reset alone) loses reads "outstanding at the reset", and the
engine treats a read already queued inside the block as outstanding, so
the bench accepts either outcome for a read not yet presented on AR. Note
that the same section also says that frames with no read outstanding are
not affected, which a queued read of the unmutated engine does not meet. The
section must say which reads count before a test can tell the mutant apart.

Rows outside a frame (104)
--------------------------

Mutant 104 sets the open flag for a row that is neither a frame's first row
nor inside an open frame. The reader drops such a row, and that else branch
at line 268 of the slot reader is still the one reader line that no run
reaches (the coverage check of the final run below lists it among its four
uncovered items).

The refill never stages such a row. The only way to get one is a copy of
the channel's row that commits just after the request that underran the
frame. A copy in F3 writes the row that the reader reads next, because
rows are consumed in order and one copy of a channel is in flight at a
time. The underrunning request reads that segment memory in the same cycle,
so the copy waits a cycle and then samples the drop that the underrun set.
No sequence at the ports reaches the branch.

Bench time
----------

The phase adds 7,969 ns of simulation to ``test=core_reset`` (13,497 ns
against 5,528 ns). The figures are those of the bench checks of two runs
of the mutant check command, func_41fc912 on commit 41fc912 and
func_5be023f, with other jobs on the machine (load average 7 to 9).
func_41fc912 stopped without a verdict after its coverage check, while its
first mutants ran, so only its bench figures are used. Only ``core_reset``
changed, so the other runs show the machine's spread:

.. list-table::
   :header-rows: 1

   * - run
     - simulated (us)
     - CPU before (s)
     - CPU after (s)
   * - ``workload``
     - 20
     - 2.56
     - 2.62
   * - ``registers``
     - 17
     - 2.55
     - 2.23
   * - ``fabric_reset``
     - 14
     - 2.00
     - 1.95
   * - ``stalled_channels``
     - 13
     - 2.00
     - 1.82
   * - ``short_frames``
     - 10
     - 1.40
     - 2.08
   * - ``limit``
     - 7
     - 1.08
     - 0.89
   * - ``underrun``
     - 6
     - 0.73
     - 0.98
   * - ``core_reset``
     - 5.5 before, 13.5 after
     - 0.74
     - 1.66
   * - ``rules``
     - 5
     - 0.84
     - 0.66
   * - ``backpressure``
     - 5
     - 0.96
     - 0.64
   * - ``overrate``
     - 4
     - 0.49
     - 0.52
   * - ``landing``
     - 3
     - 0.53
     - 0.42
   * - all twelve
     -
     - 15.88
     - 16.47

Run alone three times, one after the other, ``core_reset`` took 0.69 to
0.77 s before and 1.69 to 1.84 s after.

Mutant check
------------

Run func_5be023f is ``signoff run signoff/kemi_txbm.toml -j 3 --only
lock,design,bench,coverage,mutants`` on commit 5be023f. It ended SIGNOFF
PARTIAL with all five checks passing. The draw is the one of 41fc912,
because the RTL is unchanged:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items, 126 s
   * - coverage
     - lines 99.8% (1,520 of 1,523), branches 99.3% (584 of 588)
   * - mutants, all
     - 29 of 30 caught (96.7%, bar 85%), 3 more proved equivalent
   * - mutants, control
     - 17 of 20 caught (85%, bar 70%), 882 s for the mutants

Mutant 31 is caught in ``test=core_reset``::

    BENCH FAIL at 17429.475 ns: timed out waiting for channel 212 to send its first frame after the core reset

The survivors are 26, 95, 100 and 104, for the reasons given above.

Not checked
-----------

* The new phase ran at seeds 1 to 5 only, and the gate-level runs were not
  repeated with it.
* The bench times come from a loaded machine. The eleven unchanged runs
  moved by up to 0.7 s between the two checks.
* Reading the refill for mutant 104 showed one more case that no run
  reaches. An abort marker is not a segment write, so the reader's segment
  read does not hold it back. A marker that reaches F3 in the cycle of an
  underrun of its own frame would therefore commit after the drop, and the
  next request would get a second abort result outside the frame. No case
  was written for it.

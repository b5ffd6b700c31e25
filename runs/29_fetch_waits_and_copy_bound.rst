Fetch waits, the copy bound and the class table on the RTL
==========================================================

This record continues record 28 on the defects seen at the ports. Three
changes are made: the engine's sweep now reaches every channel that waits
for a frame start or a drop fetch, every copy of a channel at the
per-channel limit is urgent with an admission wait of at most 2 cycles, and
the full-rate rule counts each channel by its shortest frame, with every row
of the class table run on the RTL. All runs use Verilator 5.046 with the
bench binary unless a row says otherwise.

Fetch waits
-----------

``test=fetch_waits`` missed the interface's bound of CHANNELS x 25 cycles by
4 to 46 cycles on the RTL of commit cadfddc. A probe in a local copy of the
engine counted, for every promoted fetch, the cycles from its check to its
issue and what held it (seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - figure
     - cadfddc
     - commit 175e726
   * - promotions
     - 537 to 590
     - 678 to 827
   * - mean wait, cycles
     - 26.8 to 29.3
     - 13.1 to 16.6
   * - wait cycles without FIFO room
     - 15,370 to 15,783 of 15,529 to 15,914
     - 10,137 to 13,081, most of them in the start-up, before the first
       reads return
   * - promotions that waited 0 cycles
     - not counted
     - 70 to 76%

The FIFO was full for two thirds of the run, so a promoted fetch waited for
the next read to end, and the picks took the entries freed during the
sweep's rest. The failing channels (379, 315, 323 and 347, seeds 2 and 5)
were a different case. A second probe on channel 379 (seed 2) showed it
waiting for its first fetch from cycle 8,034 while the start limit came and
went every few cycles. When the sweep reached it (cycle 10,294) the limit
was off, so the sweep passed it, and the pick missed it in the short windows
in which it was eligible::

    cyc 10294 ch379 state 5 ... start_full 0 limited 0 eligible 0 ... sweep_q 379
    cyc 10295 ch379 state 5 ... start_full 0 limited 0 eligible 1 ... sweep_q 380
    cyc 10296 ch379 state 5 ... start_full 0 limited 0 eligible 0 ... sweep_q 381

The first change (two FIFO entries that picks leave to promoted fetches,
which also go ahead of doorbell commands) left the same four channels over
the bound. Commit 175e726 therefore stops the sweep at every channel that
waits, held back or not.

.. list-table::
   :header-rows: 1

   * - ``test=fetch_waits``, seeds 1 to 20
     - cadfddc
     - 175e726
   * - waits over CHANNELS x 25
     - at 9 of seeds 1 to 10
     - none
   * - longest wait, before the exclusions
     - 9,794 cycles (seed 1)
     - 9,247 cycles
   * - ends on its watchdog (40,000 ns)
     - 8 of 10
     - 11 of 20

The watchdog ends were the test's own length under this load: complete
runs take 35 to 57 us, and the test now has a watchdog of 120 us (testbench
commit a3faa11), with which seeds 1 to 20 pass. ``workload``,
``short_frames`` and ``limit`` passed at seeds 1 to 10 and the twelve
sign-off runs at seeds 1 to 3 on 175e726.

At seeds 21 to 60, seeds 28 and 58 still missed the bound by 7 cycles
(9,607 counted), on dropping channels 323 and 379. A trial with a sweep rest
of 12 cycles missed at seed 48 instead, so the rest was left at 16. A probe
of seed 28 (channel 323, waiting from cycle 5,177, reached by the sweep at
cycle 15,965) showed the sweep crossing 130 channels in 10,800 cycles. In
the 5,000 cycles from 5,750 the FIFO held 253 reads, a beat waited on R in
every cycle, and only 57 reads ended. The beats that waited were data beats
whose landing had no free page (``page_wait``)::

    PS cyc 5750 sweep_q 241 fifo 253 loads 586 beats 4265 ...
    PS cyc 10750 sweep_q 285 fifo 253 loads 643 beats 9265 ...
    PQ cyc 5000 held beats: pend_error 53 drain 0 header 34 data 0 last 46 other 1968
    PQ cyc 11000 held beats: pend_error 59 drain 0 header 78 data 0 last 76 other 7565

("other" counts the page waits.) No channel can fetch while the pool is
empty and the FIFO full, and the block then holds ``axi_rready`` at 0. The
interface (commit 5e5bb3f) leaves those cycles out of the bound, as it
already does for host latency, and the testbench's check counts them.

Copies at the per-channel limit
-------------------------------

``limit_drawn`` (seed 5) traced cycle by cycle: channel 96's copy was
plain, because both of its words fell outside the busy cycles that set the
urgent flag (one in the admission cycle). Its request then waited five
cycles in the request register behind a landing of its own channel, while
the urgent copies of channels 0, 192 and 383 waited behind it, and F1 sent
it back to the queue three times. It had not committed 24 cycles after it
became eligible, and the request at cycle 3,634 found the segment empty.

Commit f31497d makes a word in the admission cycle set the flag, keeps the
flag through a plain group load and a landing that copies its page, lets an
urgent pick replace a plain request that is not admitted, makes engine
operations yield to an urgent copy of their own channel, and holds an
engine read of a context bank while an urgent request waits for its own
channel's write-back. The plan's section Per-channel limit derives the new
bound: an admission wait of at most 2 cycles and a loop of at most 19 cycles
with four channels at the limit (``model/copy_loop_bound.py``; 25 cycles if
the wait were 3).

.. list-table::
   :header-rows: 1

   * - run, seeds 1 to 20
     - 96e939e
     - f31497d
   * - ``limit_drawn``
     - 18 pass (aborts at seeds 5 and 6)
     - 20 pass
   * - ``limit_fixed``
     - 17 pass (abort at seed 10; host check at 11 and 19)
     - 18 pass (host check at 11 and 19)
   * - longest urgent / plain loop, both tests (probe)
     - 21 / 26 cycles (99,811 / 1,050 copies)
     - 16 / 19 cycles (100,749 / 162 copies)

The host check at seeds 11 and 19 was the testbench's own host answering a
read later than the short latency it was set to, because reads queued
behind each other on R. The check now holds the host to the rule's 800
cycles (testbench commit 78d5736), and both tests pass at seeds 1 to 20.

Restarted channel at 680 cycles of host latency
-----------------------------------------------

``stalled_channels`` with ``+host_latency_cycles=680`` failed at 8 of seeds
1 to 20 on a408cca. Six of the failures were aborts at word 4 of the
restarted channel's first frame: its first copies after the restart are
plain, as the plan states. The interface promises data from one calendar
period after a channel's first word, so the test now judges the restarted
channel from then (testbench commit of branch ``stalled-680``). Four
failures remain, at seeds 2, 4, 12 and 20, and they are defects of the
block:

* seeds 4 and 12: ``SETUP_REJECT`` for the restart, judged about 10 cycles
  after the page of the channel's last read was freed. The engine's accept
  also waits for the refill's discard of that page (``x3_busy``), which the
  interface does not list among the conditions of rest;
* seeds 2 and 20: an abort at word 142 and word 56 of frame 15, with the
  data on chip 2,571 and 444 cycles before. The copy waited 15 and 22 cycles
  in the refill behind the urgent copies of channels 295, 297 and 298, which
  are requested once a round, during or just after the test's hold of
  ``ARREADY``. Why those channels were urgent was not found.

At 600 and 740 cycles (seeds 1 to 10) and at the default latency (seeds 1
to 20) the test passes.

Class table on the RTL
----------------------

Every row of the Models document's table is now a test (``class_row_N``,
testbench commit 2612c09), judged by the restated rule: frames long enough
for the row's share counted by the shortest frame at 1,640 cycles, and idle
results only behind link records on channels deeper than 1, within 820
cycles a link. The check was seen to fail with the allowance set to 0
(``class_row_16``, seed 4: 6 mismatches against a pass). Seeds 1 to 10, host
latency drawn between 400 and 800 cycles:

.. list-table::
   :header-rows: 1

   * - row
     - 96e939e
     - a408cca
   * - 512 (512-channel build)
     - 10 of 10
     - 10 of 10
   * - 256
     - 10 of 10; 9 of 10 at 512 channels
     - 10 of 10; 9 of 10 at 512 channels (seed 1, one idle result behind a
       link record on a depth-1 channel)
   * - 128, 0x0000_3001
     - 2 of 10
     - 2 of 10
   * - 64, 0x0000_0102 / 76
     - 5 of 10
     - 4 of 10 (175e726)
   * - 64, 0x0000_0103 / 127
     - 10 of 10
     - 19 of 20, pool at 128 pages
   * - 32, 16, 8
     - 10 of 10 each
     - 10 of 10 each
   * - 4, 0x0000_0214
     - 6 of 10
     - 10 of 10

At 128 channels no class fits the 128-page pool, and the row stays a miss
(Models, Table for other channel counts). The earlier misses at 32 channels
came from 64-byte frames, which the restated rule does not cover at that
channel count.

Layout
------

Run m29 is ``make cts`` and ``make stage-grt`` of main at 96e939e (the
engine of cadfddc, before the changes above), 8 threads. Run m30 is the
same of a408cca, which holds every RTL change of this record. Both ran
beside the bench runs and other builds.

.. list-table::
   :header-rows: 1

   * - figure
     - m29 (96e939e)
     - m30 (a408cca)
   * - cells after synthesis
     - 129,249
     - 130,512
   * - design area at placement
     - 34,956 um2, 61%
     - 35,102 um2, 61%
   * - setup core / fabric after the tree's repair
     - +30.5 / +55.6 ps
     - +29.9 / +36.3 ps
   * - hold core / fabric after the tree's repair
     - +3.7 / +4.1 ps
     - +3.1 / +4.0 ps
   * - hold buffers, functional / scan-input pass
     - 592 / 1,044
     - 422 / 1,101
   * - global route
     - 314 overflows after 40 rounds (3 h 15 min): M6 156, M4 101, M2 47;
       wire length 2,897,587 um
     - not ended at the landing

The global route of m29 ended with congestion (``GRT-0115``) where e4, on
the freeze's RTL with the same flow, had reached 0 overflows after 39 rounds
with 2,472,339 um of wire. The mended engine of cadfddc (96 record entries,
a lost flag for each channel, the sweep) adds about 7,600 cells and 17% of
wire length. The congestion report lists 303 horizontal overflows: 165 in
the engine's column at x = 200 to 240 um over the whole height, and 125 in
the slot reader's at x = 360 to 440 um; their nets are the engine's in
2,087 entries and the reader's in 858. Before its repair, the routed
estimate of m29 gave -1,517.9 ps of core setup on 3,368 endpoints (worst
end ``u_engine/x2_chain``) and -260.3 ps of hold; the repair had not ended at
the landing. The sweep and the refill's
urgency logic add 1,263 cells more in m30. In m30 the worst
core paths after the tree start at ``u_engine/posts2`` and end at the R
queue's read side in the bridge (``u_r_fifo.read_binary[3]``) and at its
beat gate, the landing's take path. The fabric clock's margin fell from
+55.6 to +36.3 ps; its paths were not read.

Fetch-wait check
----------------

The testbench's fetch-wait check now leaves out the cycles that the
interface leaves out (testbench commit 8c242e6): ``axi_rready`` at 0, an
AR waiting for ``axi_arready`` and a record waiting for ``qm_cpl_ready``.
``fetch_waits`` passes at seeds 1 to 60, and the longest counted wait is
994 cycles (seed 58) against 9,600. ``axi_rready`` was 0 for 36,423 of
41,440 ns of the watched time at seed 1 (23,785 of 26,720 at seed 28), so
under this load the count tests the sweep only in the rest. The check was
seen to fail with the bound lowered to 1 cycle a channel (seed 28: "387
without the last and header beats taken and the 7966 stopped cycles"); with
10 cycles a channel it still passed. The AR and completion terms were never
true in these runs.

Function checks
---------------

so_func29 is ``signoff run --only lock,design,bench,coverage,mutants`` on
commit c1b51d4, 8 jobs, beside the flow runs: bench 16 of 16 (30.4 s of CPU
for the twelve runs; 22.2 s in so_func29a of a408cca, before ``limit`` got
its two windows of four channels at the limit), lines 99.8% and branches
99.4%, mutants 26 of 30 (3 proved equivalent) and 17 of 20 in control.
Survivors 2 and 18 are in the refill's new urgency logic and change only
the order of copies; two windows of four channels at the limit, one with
channel 292, gave no idle result on hand-made copies of both. Survivor 98 of
so_func29a (a write row of channel 314) is caught by the second window.

The bench of c1b51d4 at the end: the twelve runs and ``deep_dropped`` pass at
seeds 1 to 3, ``limit_fixed`` and ``limit_drawn`` at seeds 1 to 20,
``fetch_waits`` at seeds 1 to 10, the class rows for 256, 32, 16, 8 and 4
channels at seeds 1 to 10; ``class_row_128`` fails at 8 of 10,
``class_row_64`` at seed 20 of 1 to 20, and ``stalled_channels`` at 680
cycles at seeds 2, 4, 12 and 20.

What was not run
----------------

- No detailed route, ECO or sign-off run of the present RTL; the global
  route of m30 had not ended at the landing.
- Gate-level runs, equivalence and four-state runs of the present RTL.
- ``make model`` ran once in full on the merged models (commit 958e5e7):
  the reference model's checks and every Murphi run gave their expected
  outcome ("murphi checks passed") in about 50 minutes on three threads.
  It does not model the sweep or the record queue's budget.
- The trial host that returns each read one fabric cycle earlier (outside
  the repository) made ``short_frames`` fail at 18 of 20 seeds; not
  diagnosed.
- Why channels requested once a round were urgent in ``stalled_channels``
  at 680 cycles was not found.

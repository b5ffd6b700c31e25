Defects at the ports: engine mends and directed phases
======================================================

Eight defects were seen at the ports of the RTL of the freeze (commit
48acbf6, main at fe39525). Five of them are mended in the descriptor engine
(commits 20d3100, 38384a6 and cadfddc), and each of the eight now has a
directed test written from the specification. The testbench phases are in
commits f47c1f3 to 7c8ed3e and beb0a30, the engine and its documents in the
commits above and c86fce5. No layout of the mended RTL was built past the
clock tree, so this record is about function only.

Runs of this record, all on Verilator 5.046 with the bench binary:

* "fe39525": the RTL of commit fe39525 with the new testbench;
* "cadfddc": the present RTL (the engine of commit cadfddc) with the
  testbench of commit beb0a30, seeds as given;
* "so_func28": ``signoff run --only lock,design,bench,coverage,mutants`` on
  commit beb0a30: bench 16 of 16 (27.0 s of CPU for the twelve runs on a
  loaded machine), lines 99.8% and branches 99.4%, mutants 28 of 30 (3
  proved equivalent) and 16 of 20 in control, survivors 23 and 29, and 96,
  98, 102 and 105 in control.

Cases, tests and mends
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - test (run, phase)
     - on fe39525
     - mend
     - on the present RTL
   * - depth-1 hang, header parsed as the last word is taken
     - ``landing``, header against the last word: the re-read header beat
       swept from -13 to +13 ns around the request for the last word
     - seeds 1 to 3: "channel 100: no read of frame 8 in 600 cycles after
       the last word of frame 7, ... with the header returned -4 cycles from
       that request"
     - the header parse (alone or on a landing) sets no first-fetch hold from
       a level that a wake in S3 has made stale
     - passes at seeds 1 to 3; the header reached every cycle from -9 to +12
   * - ``CLASS`` write under a held channel
     - ``registers``, CLASS rewritten under a held channel (seven channels)
     - seed 1, all seven: "no read of its 300-byte frame in 600 cycles ...
       with CLASS1 rewritten from 00000201 to 00000104"
     - every slot read of a channel of a deeper class wakes it
     - passes
   * - completion stall stops every landing
     - ``backpressure``, completion stream stopped under load (3,000 cycles)
     - seed 1: "idle before frame 1, whose word 0 landed ... 815 cycles
       before the request"
     - 96-entry record queue, frame ends counted from push to post, fetching
       also stops at 88; a ``SETUP`` is taken only when its reject has an
       entry
     - passes
   * - bit 59 after an error in an earlier read
     - ``registers``, errors in earlier reads (SLVERR or DECERR in burst 1
       to 4 of a 400-byte frame); the record check of every run now requires
       bit 59 for a frame with a failed data beat
     - seed 1: "FRAME_DONE of a frame whose read 1 of 4 returned an error at
       byte 48 has bit 59 at 0"
     - a flag per channel (``lost_q``) carried to the frame's last landing
     - passes
   * - dropping channel and frame start held back by the limits
     - ``fetch_waits`` (own run): every channel in eight classes, frames of 1
       to 400 bytes, reads after up to 760 cycles, SLVERR on one channel in
       eight; a read owed after a ``SETUP``, a first header or a drop must
       come within CHANNELS x 25 cycles, less the cycles of last and header
       beats
     - seeds 1 to 3: "channel 3: no read on AR for 10112 cycles ... when it
       started dropping frame 0"
     - a sweep promotes one held-back channel in 19 cycles ahead of the pick
     - **fails** at 9 of seeds 1 to 10 by 4 to 46 cycles over the bound (for
       example "channel 315: no read on AR for 10048 cycles ... (9609
       without the last and header beats taken)"); see below. Run on its
       own, the phase needs the skip allowance that ``rules`` sets before
       it, without which a frame skipped for a read error was taken for a
       wrong first word
   * - four channels at the per-channel limit
     - ``limit_fixed`` and ``limit_drawn`` (own runs)
     - fail at 1 and 2 of seeds 1 to 10
     - none
     - see the full-rate table
   * - deep channels dropped from the calendar
     - ``deep_dropped`` (own run)
     - no failure at seeds 1 to 10; the run does not reproduce the case
     - none
     - see the full-rate table
   * - class rows for 128 and 32 channels
     - ``class_row_128`` and ``class_row_32`` (own runs)
     - fail at 7 and 5 of seeds 1 to 10
     - none
     - see the full-rate table

The sign-off bench takes at most twelve runs (``signoff --only design``
failed with "13 runs (at most 12)"), so the functional cases are phases at
the end of existing runs, and the full-rate cases and ``fetch_waits`` are
runs of their own outside ``design.json``. They fail as listed misses there.

Completion records
------------------

The landing of a frame's last read posts ``FRAME_DONE``. With four record
entries a stalled completion stream left such a landing in the operation
register, and every later landing and the R channel waited behind it. The
queue now holds 96 records. A frame-ending read is counted from its push to
its post, and fetching stops while these reads and the records waiting reach
88, so every frame end outstanding at a stall finds an entry. A first limit
of 56 with 64 entries made ``short_frames`` underrun at seeds 1 to 3 (23 to
123 aborts in the window), because 65-byte frames keep about 55 frame ends
outstanding at 800 cycles of host latency. A read error that finds all 96
entries taken still holds the R channel until one is free.

Synthesis and the tree of commit 1c7c20a (this change without the sweep,
run n1, 4 threads) against the same stages of fe39525 (run e4):

.. list-table::
   :header-rows: 1

   * - figure
     - e4 (fe39525)
     - n1 (1c7c20a)
   * - cells after the flow's synthesis
     - 121,662
     - 126,854
   * - design area at placement (with macros)
     - 33,376 um2, 58%
     - 34,647 um2, 60%
   * - setup after the tree, core / fabric
     - +30.3 / +48.5 ps
     - +30.6 / +31.1 ps
   * - hold after the tree
     - +3.6 ps
     - +3.8 ps

The queue's 96 entries of 28 bits are most of the 5,192 cells.

The sweep for held-back fetches
-------------------------------

With 512 channels set up and loaded, continuing frames kept the
outstanding-read FIFO above the limit of 160 for the whole run, and a
dropping channel got no read for over 30,000 cycles. Four forms of the
sweep were run (twelve runs at seeds 1 to 3, and ``workload``,
``short_frames``, ``stalled_channels`` and ``limit`` at seeds 1 to 20):

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - one channel a cycle, every waiting channel, rest of 16 cycles (38384a6)
     - ``limit`` fails at seed 8 (98 idle results before a frame): promoting
       channels that no limit held reordered the pick
   * - one channel a cycle, only channels that a limit holds back, checked
       again before the fetch, rest of 16 cycles (cadfddc, kept)
     - all 80 full-rate runs pass; ``fetch_waits`` misses CHANNELS x 25 by
       up to 46 cycles at 9 of seeds 1 to 10
   * - a group of 32 a cycle, rest of 4 cycles (not kept)
     - ``short_frames`` fails at seeds 6 and 20 (23 aborts), ``workload`` at
       seed 16 (1 idle)
   * - a group of 32 a cycle, rest of 16 cycles (not kept)
     - ``short_frames`` fails at 19 of 20 seeds

Frame starts that pass the limit take FIFO entries from continuing frames,
and 65-byte frames on every channel have little slack, so the sweep must
stay slow where waiting channels are dense. The bound of CHANNELS x 25
cycles rests on W, the wait for the operation register and a read queue
entry, being at most about 6 cycles, and ``fetch_waits`` shows that it is
not. The bound and the sweep are open.

Full-rate runs on the present RTL
---------------------------------

Seeds 1 to 10 of the own runs on the RTL of commit cadfddc (testbench
beb0a30), against the same seeds on fe39525:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - failing seeds on fe39525
     - failing seeds now
   * - ``limit_fixed``
     - four channels at the limit, one latency per run (240 to 800 cycles)
     - 1 of 10
     - 1 of 10 (seed 10: abort at word 4 of frame 4)
   * - ``limit_drawn``
     - the same with a latency drawn for each read (240 to 760 cycles)
     - 2 of 10
     - 2 of 10 (seed 5: abort at word 178 of frame 1)
   * - ``deep_dropped``
     - four depth-32 channels leave the calendar
     - 0 of 10
     - 0 of 10
   * - ``class_row_128``
     - 128 channels, CLASS0 0x0000_3001
     - 7 of 10
     - 7 of 10 (seed 1: 257 idle and 29 abort results)
   * - ``class_row_32``
     - 32 channels, CLASS0 0x0000_0203
     - 5 of 10
     - 4 of 10 (2 to 15 idle results, no abort)
   * - ``fetch_waits``
     - the bound on held-back fetches
     - 10 of 10 (every seed, over 10,000 cycles)
     - 9 of 10 with the testbench of commit d31ffb9 (9,604 to 9,646 cycles against 9,600; 8 of them also reach the run's watchdog)

Host latency below 800 cycles
-----------------------------

The plusarg ``+host_latency_cycles`` of ``workload`` and
``stalled_channels`` gave the page use over latency that the plan now
tables (section Page budget). ``stalled_channels`` then fails below 800
cycles on channel 288, which is restarted at the limit: at 680 cycles it
passes 9 of 20 seeds on cadfddc, and 6 of 12 seeds fail on fe39525, so the
fault is older than this change. Three runs got ``SETUP_REJECT`` for the
restart and then timed out, five aborted at the per-channel limit on data
that had landed 236 to 1,140 cycles before the request. Not diagnosed.

Global route with the ``set_dont_use`` fix
------------------------------------------

Run e4 is ``make cts`` and ``make stage-grt`` of commit fe39525 (8 threads),
the run that e3 did not finish. The global route is the same as in e1 (0
overflow, 2,472,339 um, 1:52:16 for the route), and ``keep_sequential_lvt``
put 0 flops back on LVT (36 in e1), so the fix holds. After repair::

   clk_core   setup slow worst    -12.6 ps  tns      -21.9 ps  violations 2
   clk_core   hold  fast worst    -20.9 ps  tns      -29.2 ps  violations 3
   clk_fabric setup slow worst     40.3 ps  tns        0.0 ps  violations 0
   clk_fabric hold  fast worst      4.1 ps  tns        0.0 ps  violations 0

The setup misses end at the engine's wake registers
(``u_reader/abort_channel[7]`` to ``u_engine/wake_first_q``, the 512-way
read of the state for the wake). The worst hold endpoint is
``u_reader/g_entry[213].open`` from ``u_reader/valid_q[498]``, which the
hold passes did not reach ("RSZ-0064 Unable to repair all hold checks
within margin" in the scan-input pass). So the hold miss of e1 was not
caused by the flop swaps. The detailed route of e4 was stopped in its pin
access to free the machine for the checks of this landing, since its
global route is that of e1, whose first round is in run record 27.

Not run
-------

The mended RTL was not taken past the clock tree, and no gate-level run,
equivalence, four-state run or ``make model`` was made on it. The pipeline
model has neither the sweep nor the record budget. Cases 4, 5 and 6 have
tests but no mend.

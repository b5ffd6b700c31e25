Upper-layer reserve, urgency of slow channels and the restart rule
==================================================================

This record continues record 29. It covers the global route of the present
RTL's tree with a smaller reserve on M5 to M7 (m31), a refill defect that
made channels requested once a round urgent (commit 3a0a58f), the restart
rule after ``STOP``, two new limit windows for surviving mutants, and the
own checks on the tree netlist of m30. Bench runs use Verilator 5.046 and
the bench binary unless a row says otherwise.

Global-route reserve on M5 to M7
--------------------------------

The global route of m29 ended with 314 overflows after 40 rounds, 156 of
them on M6, while M7 stood at 27% and M5 at 59%. Its 303 horizontal
overflows formed a wall across the engine's column (x = 200 to 220 um, at
every height) and sat in the slot reader's columns. The flow reserved 15%
of M5 to M7 for the detailed router, as on M2 to M4, although these layers
carry no cell pins and the router's violations gather on M2 to M4 (record
27). The reserve on M5, M6 and M7 is now 0.1, 0.05 and 0.05.

To see where the overflow starts, the tree database of m30 was routed once
with each set and no extra rounds (a scratch script with the flow's layer
settings, one thread, 41 s each):

.. list-table::
   :header-rows: 1

   * - first route on the tree of m30
     - reserve of e1 to m30 (0.5, 0.4, 0.2, 0.15, 0.15, 0.15)
     - new reserve (0.5, 0.4, 0.2, 0.1, 0.05, 0.05)
   * - overflow M2 / M4 / M6
     - 20,120 / 43,728 / 10,274
     - 12,592 / 29,501 / 8,767
   * - total overflow
     - 74,235
     - 50,908
   * - usage M5 / M6 / M7
     - 44.8 / 62.1 / 14.5%
     - 44.6 / 59.0 / 13.0%
   * - wire length
     - 2,577,985 um
     - 2,572,192 um

Horizontal overflow dominates, since the horizontal layers are 65% used
against 39% for the vertical ones. Binned by 20 um, the first route's
overflow stands in three places: over the ``u_seg1`` and ``u_seg2`` column
(x = 400 to 440 um, y = 80 to 120 um, where only M6 crosses a macro), over
``u_fb1`` and ``u_seg0`` (x = 320 to 360 um), and in the engine (x = 140 to
220 um, y = 20 to 100 um). At x = 428 um, 2,027 placed nets cross between
the halves of the slot reader; at x = 210 um, 3,274 nets cross, 2,283 of
them inside the engine.

m31 is the stage ``make stage-grt`` (flow/global_route.tcl, 8 threads) on a
copy of m30's tree database, since the reserve is read only by the global
route and the earlier stages of m30 ran from the same files.

After 40 rounds (3 h 49 min) m31 was far worse than m29, which had the
old reserve on the RTL before the sweep's last change::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              726085        496603           68.39%             4 /  0 / 579
    M4             1276656        932083           73.01%             6 /  0 / 1057
    M6             1253589        670404           53.48%             9 /  0 / 4834
    M7             1450759        358219           24.69%             3 /  1 / 314
    Total          7484541       4262668           56.95%            25 /  3 / 6944
    [INFO GRT-0018] Total wirelength: 2986784 um

.. list-table::
   :header-rows: 1

   * - global route after 40 rounds
     - m29 (96e939e, reserve 0.15 on M5 to M7)
     - m31 (tree of m30, a408cca, reserve 0.1, 0.05, 0.05)
   * - overflow
     - 314 (M6 156, M4 101, M2 47)
     - 6,944 (M6 4,834, M4 1,057, M2 579, M7 314)
   * - engine column, x = 140 to 220 um
     - 165
     - about 170
   * - slot reader columns, x = 360 to 460 um
     - 125
     - about 6,600, at every height from x = 400 to 440 um
   * - wire length
     - 2,897,587 um
     - 2,986,784 um
   * - core setup before repair
     - -1,517.9 ps, 3,368 endpoints
     - -1,402.2 ps, 2,256 endpoints

The engine's wall was gone, but the slot reader's columns over and below
``u_seg1`` and ``u_seg2`` took the overflow. A smaller reserve makes M6 as
cheap as M4 everywhere, so nets that had other ways took M6 too, while the
nets between the reader's halves have only M6 over the macros and the strip
below them. The RTL of the two runs differs as well (m31 has the sweep of
175e726 and the urgency rule of f31497d), so the comparison is not clean,
but the reader did not change between them. The reserve went back to 0.15
(commit 0cde1e0), and m31 was stopped in its repair.

The present RTL was taken to its tree as m32 (commit 0642159, 8 threads):
130,598 cells after synthesis, 61% at placement, setup +30.4 ps core and
+32.4 ps fabric and hold +3.9 ps after the tree, with 687 hold buffers in
the functional pass and 1,104 in the scan-input pass. Its global route,
started with the smaller reserve, was stopped once m31 had ended, and it
has not been run with the reserve of 0.15.

To separate the reserve from the RTL, the tree of m32 was routed with each
reserve for 10 and for 20 extra rounds (the scratch script above, one
thread each, side by side):

.. list-table::
   :header-rows: 1

   * - tree of m32
     - reserve 0.15 on M5 to M7
     - reserve 0.1, 0.05, 0.05
   * - overflow after 10 rounds (M2 / M4 / M6)
     - 7,159 (485 / 2,051 / 4,143), 21.6 minutes
     - 2,097 (156 / 414 / 1,359), 18.5 minutes
   * - overflow after 20 rounds (M2 / M4 / M6)
     - 18,108 (1,787 / 4,526 / 9,893), 66.7 minutes
     - 5,770 (377 / 1,215 / 3,482), 54.4 minutes
   * - wire length after 20 rounds
     - 2,986,280 um
     - 2,906,579 um

The overflow rose from round 10 to round 20 with both reserves, and the
smaller reserve stayed ahead. The old reserve came down to 314 by round 40
in m29 (an earlier RTL) and the smaller one ended at 6,944 in m31, so the
router's rounds do not reduce the overflow steadily, and a count after 10
or 20 rounds does not tell the end. Neither reserve is shown to reach 0 on
this RTL. A comparison over 40 rounds on one tree is still to be run, and
the committed reserve stays at 0.15, the value with which the freeze's RTL
reached 0 (e4).

Urgency of channels requested once a round
------------------------------------------

``test=stalled_channels`` with ``+host_latency_cycles=680`` aborted its
restarted channel 288 (class 1, at the per-channel limit) at seeds 2 and 20
on the RTL of a408cca. A probe in a scratch copy of the RTL showed that
channels 295, 297 and 298, which the test requests once a round, were
urgent. Their plain copies had waited 20 to 28 cycles in the copy queue
behind urgent copies of 288 and of channels 281 to 284, so the request
found a copy in flight and set the flag, and emptied the segment behind a
single copy, which made each channel eligible for an urgent second copy at
once. All of them are in group 9 with channel 288, and a group is left out
of the urgent summary while an urgent pick of it is on its way, so urgent
picks of one group came 7 to 9 cycles apart::

    seed 2:  288 eligible 16050.7 ns, picked 16068.2, F1 16077.0, request 16077.0 aborted
    seed 20: 288 eligible 12250.7 ns, picked 12277.0, request 12277.0 aborted

The copy bound of the plan counts only the channels at the limit as
urgent. Commit 3a0a58f marks a channel urgent only when its previous word
was sent at most eight cycles before (a register of the last eight words
and seven comparators), which in a legal calendar is a channel at the
limit, and drops the busy condition. Marking only words within eight cycles
of the copy's admission was tried first and left 155 urgent marks on slow
channels at seed 10, with one abort.

.. list-table::
   :header-rows: 1

   * - figure
     - a408cca
     - 3a0a58f
   * - stalled_channels at 680 cycles, seeds 1 to 20
     - 16 of 20 (2 and 20 abort, 4 and 12 reject)
     - 19 of 20 (11 rejects)
   * - stalled_channels at 680 cycles, seeds 21 to 40
     - 17 of 20 (25 and 27 abort, 26 rejects)
     - 19 of 20 (32 rejects)
   * - stalled_channels at 600 and 740 cycles, seeds 1 to 10
     - 20 of 20
     - 20 of 20
   * - limit_fixed and limit_drawn, seeds 1 to 20
     - 40 of 40
     - 40 of 40
   * - twelve sign-off runs, seeds 1 to 3
     - 36 of 36
     - 36 of 36
   * - ``txbm_refill`` alone (Yosys, ASAP7 SS mapping)
     - 21,464 cells, 3,216 flops
     - 21,230 cells, 3,296 flops

Restart after STOP
------------------

The two ``SETUP_REJECT`` results at seeds 4 and 12 were read in record 29
as a wait for the refill's discard that the interface does not list. The
probe refutes that reading. The channel was stopped, its page count was 0
and its segment rows were empty, and the engine read its state while the
refill's discard of the last page was still in F2 (seed 4) or F3 (seed 12).
The page went back to the free list one cycle later, or at the end of that
cycle. The engine's own page count reaches 0 before the page is free, which
is why the reject looked late. The last page had waited 61 to 99 cycles in
the refill's round-robin behind the other channels of group 9, while the
test sent its restart 100 cycles after the channel's reads ended. The block
keeps the interface, and the interface now says that this time is not
fixed, so the host learns from an accepted ``SETUP`` that the channel is at
rest and sends ``SETUP`` again after ``SETUP_REJECT``.

``stalled_channels`` now sends its restart ``SETUP`` again after each
``SETUP_REJECT``, up to 64 times, a limit of the test's own since the
interface gives no time (commit ef47019). Once the new chain's first read is
presented, a later ``SETUP_REJECT`` fails the run again. At 680 cycles seed
11 needed one retry, accepted 11 cycles after the first ``SETUP``, and the
other 39 runs at 680 cycles and at the default latency needed none. Because
the test still waits for the old reads to end, its check that no read of the
old chain is outstanding at the accept is rarely exercised.

Seeds on the present RTL
------------------------

A window at the end of ``test=limit`` (commit be9f894) requests four fresh
channels (40, 170, 230 and 340, class 0x0000_0214, 1,518-byte frames, a link
in ten records, 800 cycles of host latency) in turn, each at gaps drawn from
8 to 12 cycles, and judges every request for 4,000 cycles as the first limit
window does. It checks a channel a little below the per-channel limit, which
the new urgency rule leaves to plain copies. Runs on a bench of the testbench
of dca5bed with the RTL of 3a0a58f:

.. list-table::
   :header-rows: 1

   * - test
     - seeds
     - passed
   * - the twelve sign-off runs
     - 1 to 10
     - 120 of 120
   * - ``limit`` (with the drawn-gap window), ``workload``, ``short_frames``
     - 1 to 20
     - 20 of 20 each
   * - ``limit_fixed``, ``limit_drawn``
     - 1 to 20
     - 20 of 20 each
   * - ``stalled_channels``, default latency and 680 cycles
     - 1 to 20
     - 20 of 20 each (16 of 20 at 680 cycles on a408cca)
   * - ``fetch_waits``
     - 1 to 10
     - 10 of 10
   * - ``deep_dropped``
     - 1 to 5
     - 5 of 5
   * - class rows for 4, 8, 16, 32, 64 and 256 channels
     - 1 to 10
     - 10 of 10 each
   * - class row for 512 channels (512-channel build)
     - 1 to 10
     - 10 of 10
   * - class row for 128 channels
     - 1 to 10
     - 2 of 10, as on a408cca

The drawn-gap window gave 1,536 to 1,614 data results a seed and no idle or
abort result, with 157 to 561 requests at each gap length. It was not run
against a mutant. The class row for 128 channels failed at seeds 1, 4 and 10
with 190 to 265 idle and 20 to 29 abort results, mostly on first frames whose
data had not landed::

    BENCH FAIL at 5073.225 ns: channel 276 request at 5066.975 ns: abort at word 6 of frame 0, where every request must get data (its data had not landed)

and at seeds 2, 5, 7, 8 and 9 with 1 to 4 idle results behind link records
on depth-1 channels, which have no link allowance. The twelve runs took
33.2 s of CPU a set at seeds 1 to 10 on a loaded machine, about 2.3 s more
than the testbench before these two commits, almost all in ``limit``.

Limit windows for surviving mutants
-----------------------------------

Two phases at the end of ``test=limit`` (commit ff09a91) put channel 292
alone at the per-channel limit. In the first, one channel of each group
fetches six pages and all sixteen are then stopped together, so their
releases keep every group eligible. In the second, the 29 unused channels
of group 9 are first made urgent at the limit and then requested about once
in 77 cycles. Every request of 292 whose word landed 160 cycles or more
before must get data. Hand-made copies of survivor 18 (channel 292 left out
of its group's urgent summary) and of survivor 2 applied to every channel
failed at seeds 1 to 3 (abort at word 160 of frame 12, and at word 154 of
frame 13), and the real RTL passes. ``limit`` grew from 17 to 23 us of
simulation, about 0.7 s of CPU.

so_func31 and so_func32 (``signoff run --only
lock,design,bench,coverage,mutants`` on commits 965fafb and dca5bed, 4 and
6 cores beside the flow) drew the same mutants as so_func29; only the
refill's line numbers moved:

.. list-table::
   :header-rows: 1

   * - figure
     - so_func29 (c1b51d4)
     - so_func31 (965fafb)
     - so_func32 (dca5bed)
   * - bench
     - 16 of 16, 30.4 s of CPU
     - 16 of 16, 31.8 s of CPU
     - 16 of 16, 32.4 s of CPU
   * - lines, branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - mutants, all
     - 26 of 30 (3 equivalent)
     - 27 of 30 (3 equivalent)
     - 27 of 30 (3 equivalent)
   * - mutants, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - survivors
     - 2, 18, 30, 31, 96, 102, 105
     - 2, 30, 31, 96, 102, 105
     - 2, 30, 31, 96, 102, 105

Survivor 18 is caught by ``limit``. Survivor 2 still survives: the drawn
mutant changes the flag of one channel that the tool does not name, and the
same change by hand on channels 289, 300 and 310 was not caught at seeds 1
to 3. For survivors 30 and 102 the write select of a page only writes its
lost mark at an error beat, which the loss operation writes again in the
same cycle, and a wrong mark on a whole page is cleared at its release
before anything reads it; the twelve runs pass with every page marked at
every error beat. Survivor 31 on one channel is caught by ``landing`` for
channels 199 and 350 and not for 14 of 16 others sampled. Survivors 96 and
105 change outcomes that the interface leaves free or rows that the refill
never stages, as in record 20.

Own checks on the tree netlist
------------------------------

The tree database of m30 (RTL a408cca) was written as Verilog and given to
the own checks (``make check-scan`` and ``make check-xprop`` with
``SCAN_NETLIST``, ``XPROP_NETLIST`` and ``SCAN_CHAINS`` set to it)::

    PASS check-scan: 16 chains, 33900 flops, 5390 shift cycles
    PASS check-xprop: 139 control output bits known in 316 core and 395 fabric cycles, from cycle 4 of reset on

Not done
--------

* No global route of the present RTL with the reserve of 0.15, no detailed
  route, ECO stage or sign-off run of any build since the freeze. The
  global route does not reach 0 overflows with either reserve, and the
  remedy is expected from the floorplan of the slot reader's halves and the
  engine's column rather than from the router's settings.
* Gate-level runs and equivalence were not run on the RTL after the freeze.
  The scan shift and four-state checks ran on m30's tree netlist, which is
  the RTL before 3a0a58f.
* ``make model`` does not pass: the pipeline model with the urgent mark as
  an input runs past its 300 s limit, and ``pipeline_stop`` fails on a fault
  of the model (``signoff/pending``, model_pipeline).
* The plan's copy count with the group rule covers four channels at the
  limit only in separate groups (three or four in one group have no bound).
  With ``+limit_groups`` (commit 635b3e8), ``limit_fixed`` and
  ``limit_drawn`` put the four channels in one group (288 to 291) or in two
  groups of two (288, 289, 320, 321), and both placements pass at seeds 1
  to 100; a probe saw up to three urgent channels of one group waiting at
  once and at most 10 cycles from eligibility to the pick. Every frame there
  is 1,518 bytes and ends in a row of two words, and no test builds the
  count's worst case.
* A channel requested a little below the per-channel limit gets plain
  copies only. The drawn-gap window passes, but no bound for plain copies is
  derived, and the window was not run against a mutant.
* Survivors 2, 30, 31, 96, 102 and 105 have no new test.

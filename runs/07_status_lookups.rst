Status lookups, bench closure and the third placement
=====================================================

The route of run e3 overflowed over the macro columns, where only M6 runs
east to west. Counted on its clock-tree database, 1,464 nets crossed the
``u_fb1`` column and 1,046 the ``u_ctx0``/``u_fb0`` column. Most of them were
per-channel vectors between units: the slot reader sent every channel's row
flags to the refill (``segment_write_row``, ``segment_empty``) and to the
engine (``status_valid``, ``status_half``), and the refill sent ``copy_busy``
to the engine, 1,920 nets in all. Each of these vectors was read for one
channel only, the one in S1 of the context pipeline.

RTL change
----------

Commit 15e096c selects those flags in the unit that holds them, by the channel
number in S1, and passes only the number and the selected bits (``s1_rows``,
``s1_half``, ``s1_busy``, ``s1_write_row``, ``s1_empty``). The selection stays
in the same cycle, so the behaviour is unchanged: every bench run gave the
same idle and abort counts as before (13 of 16 items, workload 2 idle,
short_frames 38, stalled_channels 81 idle and 24 abort). Two per-channel
vectors still cross a column: ``segment_free`` into the refill's pick and
``copy_dropping`` into the engine's eligibility.

The flow now writes ``3_place_crossings.rpt`` after placement: for each macro
column, the nets with pins on both sides, by the units that own the pins.

Placement
---------

Run place4 is the free placement (no fences) of commit 15e096c with the flow
of commit 113e557. Run fr4 fenced the host units to the host region and the
slot reader to everything east of ``u_seg0`` (``KEMI_FENCES=host,reader``),
both with 6 threads instead of 8 for place4.

.. list-table:: Nets across each macro column after placement
   :header-rows: 1

   * - column
     - CI placement of af11389
     - place4 (free)
     - fr4 (fenced)
   * - ``u_ctx0``/``u_ctx1``
     - 351
     - 380
     - 685
   * - ``u_fb0``
     - 733
     - 757
     - 620
   * - ``u_fb1``
     - 1,234
     - 872
     - 779
   * - ``u_seg0``
     - 2,013
     - 1,241
     - 757
   * - ``u_seg1``
     - 377
     - 595
     - 975
   * - ``u_seg2``
     - 261
     - 307
     - 919

The CI placement is neither timing nor routability driven, so it is a rough
reference only. In place4 the slot reader still straddles ``u_seg0`` (847 of
its own nets cross it) and the engine still straddles ``u_fb0`` (502). The
reader fence of fr4 moved the reader's crossing from ``u_seg0`` to the pair
``u_seg1``/``u_seg2``, between its two halves, and the host fence pushed the
engine's crossing onto ``u_ctx0``. Global placement of fr4 diverged again
(``GPL-0998 Divergence detected, reverting to snapshot with min hpwl``) and
ended at 1.36 million um against 1.16 for place4. Fences stay off.

.. list-table:: Placed timing (SS for setup, FF for hold, ideal clocks)
   :header-rows: 1

   * - run
     - setup core / fabric (ps)
     - hold core (ps)
   * - place4
     - +53.7 / +36.4
     - -8.0, 134 endpoints
   * - fr4
     - +72.1 / +119.2
     - -9.1, 112 endpoints

Clock tree
----------

The tree of place4 (cts4, flow of commit 113e557) left hold at -147.1 ps on
1,342 core endpoints after 3,508 hold buffers, and setup at +30.0 / +32.7 ps.
Before repair, 19,831 endpoints missed hold, most of them scan inputs. The
worst path runs between two engine flops whose clocks arrive 322 ps and
548 ps after the edge at FF::

     13   80.6   55.3  137.0  479.7 ^ clkbuf_leaf_283_clk_core/Y (BUFx12_ASAP7_75t_L)
      7   27.5    9.6   22.7  502.4 ^ u_engine/g_channel[85].u_state_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
                139.1   46.0  548.4 ^ u_engine/g_channel[85].state[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer drives twelve clock gates of the largest size, whose clock
pins take 6.8 fF each against 2.5 fF for the smaller gates, and the gate
drives seven flops spread over about 100 um. The clock-tree stage now also
splits a gate until its flops span at most 20 um, moves each gate to the
centre of its flops, and sizes gates up to ``ICGx5`` only
(``flow/cts_pre.tcl``).

Global route
------------

The global route of cts4 (route4) overflowed 5,462 times, against 18,593 for
e3 on the RTL before the change::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2      1103479    534724   48.46%  5 / 0 / 1560
  M3      1630515    848597   52.04%  1 / 2 / 10
  M4      1256359    593550   47.24%  4 / 0 / 2448
  M5      1339263    410041   30.62%  1 / 1 / 26
  M6       968032    370172   38.24%  6 / 1 / 1378
  M7      1099674     84567    7.69%  1 / 5 / 40
  Total   7397322   2841651   38.41%  18 / 9 / 5462

The overflow is horizontal, and 4,725 of the 5,445 units of overflow in the
congestion report lie between x 160 and 220 um: the east edge of ``u_fb0``,
where all its pins leave on M4, and where the engine's part in the channel
region meets the frame-buffer writer and the refill. The vertical layers are half
used or less (M7 at 7.7%).

Timing with global-route parasitics, before any repair at this stage: setup
-72.6 ps on 148 core endpoints and +4.9 ps on the fabric clock, hold
-116.0 ps on 923 core endpoints and -37.2 ps on 70 fabric endpoints.

Second placement, clock tree and global route on the new RTL
-------------------------------------------------------------

Run v4 took the RTL of commit 4ba4517 (below, 114,205 cells after synthesis)
through the same free placement and the clock-tree stage of commit ab80a94,
which splits gates by spread and stops at ``ICGx5``.

.. list-table::
   :header-rows: 1

   * - figure
     - place4, cts4, route4
     - v4
   * - nets across ``u_ctx0`` / ``u_fb0`` / ``u_fb1`` / ``u_seg0``
     - 380 / 757 / 872 / 1,241
     - 914 / 894 / 798 / 1,418
   * - setup core / fabric placed (ps)
     - +53.7 / +36.4
     - +51.0 / +97.5
   * - clock gates split, clones
     - 930, 1,431
     - 1,827, 8,359
   * - hold endpoints before repair
     - 19,831
     - 15,673
   * - hold buffers
     - 3,508
     - 14,847
   * - after the tree: setup core / fabric, hold core (ps)
     - +30.0 / +32.7, -147.1 on 1,342
     - +31.7 / +40.4, -122.2 on 187
   * - global-route overflow
     - 5,462
     - 1,350 (M2 356, M4 501, M6 476)
   * - at global route: setup core / fabric, hold core (ps)
     - -72.6 / +4.9, -116.0 on 923
     - -46.0 / +15.1, -96.6 on 162

The engine of 4ba4517 straddles ``u_ctx0`` and ``u_fb0`` more than before
(611 and 626 of its own nets), but the global route overflows a quarter as
often. The split by spread gave six times as many gate clones, and hold
repair added four times as many buffers, most on scan inputs, where the
launching and capturing flops sit on leaves up to 200 ps apart at FF (the
worst remaining path runs between two ``hold_q`` flops of the engine, 322 and
527 ps after the edge). The register tree's own spread, not the gates, is
now the cause, and is left for the next tree. On that path the capturing
flop's leaf buffer takes 187.7 ps to drive 13 sinks and 31.7 fF, all within
11 um of it, while the launching flop's leaf takes 19.9 ps for 19.4 fF::

     13   19.4   15.7   19.9  321.3 ^ clkbuf_leaf_628_clk_core/Y (BUFx12_ASAP7_75t_L)
     13   31.7   32.4  187.7  525.6 ^ clkbuf_leaf_584_clk_core/Y (BUFx12_ASAP7_75t_L)

Why that leaf is so slow was not found in this pass.

Of the 1,331 units of overflow in the global route of v4, 943 lie between x
320 and 360 um, where the slot reader straddles ``u_seg0``, and 353 between
x 140 and 220 um, at ``u_ctx0`` and the pin edge of ``u_fb0``.

Detailed route
--------------

The detailed router was started on route4 with 4 threads to measure its
memory. Pin access and track assignment took 53 minutes. In the first round the memory grew from
4.2 GB to 17.9 GB at 10% of the workers (11 minutes) and 20.3 GB a few
minutes later, about the same as e3 with 6 threads (18.8 GB at 10%), so the
growth does not follow the thread count. The router keeps every worker of a
batch until the batch ends, and a batch of the first round holds a quarter of
the die's workers, which fits the slower growth that e3 showed past 20%.
``malloc_trim`` through gdb released nothing (17.0 GB before and after), so
the memory is in use and not held by the allocator. The run was stopped to
route v4 instead.

The detailed route of v4 (8 threads, at most 10 rounds) confirmed the
batches. Pin access took 21 minutes, and the first round then grew as
before until about a quarter of its workers, and barely after that::

  Completing 10% with 0 violations.      elapsed time = 00:06:20, memory = 19129.61 (MB)
  Completing 20% with 0 violations.      elapsed time = 00:13:51, memory = 33262.06 (MB)
  Completing 30% with 25374 violations.  elapsed time = 00:21:10, memory = 38230.30 (MB)
  Completing 40% with 25374 violations.  elapsed time = 00:28:08, memory = 38345.03 (MB)

So the router needs about 40 GB here whatever its thread count, and the
first round would take about 70 minutes. With the mutant runs of a CI trial
beside it, the machine's free memory fell to 2.3 GB, and the run was stopped
at 40.4 GB, 30 minutes into the first round. The next detailed route runs
with nothing else beside it.

Bench
-----

Commit 058c8ad settled two bench items from the interface. The calendar
change of ``stalled_channels`` brought channels back about 700 cycles early,
which the full-rate rule does not cover (the interface now says so), and
the bench now changes calendars at the end of a round. In ``underrun`` a read
queued behind the stalled one may starve another channel, so an abort there
is accepted only in place of a word whose data had not landed.

Commit 4ba4517 fixed the idle results of ``workload`` and ``short_frames`` in
the RTL: header and command fields travel with their operation through S3,
completion records wait in a four-entry queue, a landing into an empty chain
copies its page in the same operation, a depth-1 channel's last read holds
at least three words, and a frame's first fetch waits for the trigger plus
one word. With both, ``signoff run --only lock,design,bench,coverage`` (run
func_r3) passed the bench, 16 of 16 items (workload 10,000 words in 20,000
cycles, no idle, no underrun, 22 pages at the peak), and coverage, 99.8% of
lines and 99.1% of branches. The runs take 65 s in all against the 40 s that
keeps mutants short.

``signoff run --only mutants`` (mut1, 31 minutes at 4 threads) caught 23 of
30 mutants over all modules (bar 26) and 15 of 20 in control logic (bar 14).

Not done in this pass: repair at global route, the detailed route to the
end, the ECO stage, fill, extraction, GDS and the whole sign-off run.

Layout of the frame-start RTL and four port mends
=================================================

This record covers lay3, the build of the RTL of commit d185e54 with the
global-route stage of commits 50023c2 and 74e133e, and the RTL mends merged
after it: the hold of a frame start with no read in flight, the admission
of a refill behind its own channel's write-back, a plain load that missed a
channel made urgent in the same cycle, the wait of a read at a 4 KB cut and
the start limit of one-read frames.

lay3: synthesis to the tree
---------------------------

``make cts FLOW_THREADS=10`` of d185e54 took 43 minutes from synthesis to
the tree (Yosys 6 minutes, global placement 13 and the tree 11). The
placement and tree are those of lay2, so the figures repeat:

.. list-table::
   :header-rows: 1

   * - after the tree
     - core
     - fabric
   * - setup (SS)
     - +31.6 ps
     - +38.3 ps
   * - hold (FF)
     - +3.6 ps
     - +4.0 ps

lay3: global route
------------------

The 10 rounds left 254 overflows (M2 75, M3 1, M4 75, M6 103) and
2,752,764 um of wire, with core setup at -70.4 ps on 66 endpoints and hold
at -51.6 ps on 250 before repair. In lay2 the repair and the incremental
route after it ended at -155.9 ps on 7 endpoints. The rerouted net of the
worst path (``u_engine/fifo_read[7]`` to ``behind_entry[7]``) was driven by
an AND5x1 at 31 fF and 502 ps of slew, a detour that the repair had not
seen on its own estimate.

Commit 50023c2 re-estimates after the incremental route and, at most twice,
repairs again and reroutes the changed nets. The passes did not converge:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - core setup
     - TNS
     - hold
     - slew and capacitance misses
   * - before repair
     - -70.4 ps (66)
     - -1,558.8 ps
     - -51.6 ps (250)
     - -
   * - after repair and incremental route (pass 1)
     - -155.9 ps (7)
     - -378.6 ps
     - -7.7 ps (6)
     - 343
   * - after the second repair (pass 2)
     - -42.7 ps (5)
     - -81.1 ps
     - +2.3 ps
     - 355
   * - end of the stage
     - -67.8 ps (4)
     - -132.7 ps
     - +1.8 ps
     - -

Fabric setup stayed at +30.3 ps. Each repair mends the paths that the last
estimate shows, and the incremental route then moves others. The worst path
at the end runs from ``u_context/s2_word[3]`` through the page table to
``u_engine/p3_run[2]`` and carries two hold buffers (HB4xp67, 112 and 142
ps), one at each end:

::

     1    0.7   33.8  112.1  787.9 v u_context/hold31108/Y (HB4xp67_ASAP7_75t_R)
     1    3.9   85.0  142.6 1783.5 v u_pages/hold33720/Y (HB4xp67_ASAP7_75t_R)
                             -67.8   slack (VIOLATED)

The 343 to 355 slew and capacitance misses that the passes counted were not
examined. The stage took 61 minutes. It ended with a Tcl error after it had
written 5_1_grt.odb and its SDC, because the script file was edited while
the stage ran and OpenROAD reads a script as it goes; the edit (74e133e)
changes only the printed line of each pass.

lay3: detailed route
--------------------

``make stage-5_2_route FLOW_THREADS=10`` started at 16:21 beside the bench
builds of the RTL work, with the 47 GB of memory full and up to 31 GB in swap. The first
round took 1 h 33 min and left 142,242 violations, against 113,763 in lay1
(8 threads, the RTL of 398c39f), at a peak of 42.5 GB:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   7821    351   2855    186   8165    328   2821    118   1781     90    259
    eolKeepOut           0      0  29847      0   5283      0  16630      0   3799      0   1343      0    263

The second round was still running when this record was written, at 16:22
plus about 2 h 40 min.

Port mends
----------

Each mend has a directed test, written from the interface by an engineer
who did not write the RTL. Runs are on scratch benches of the named commit
(Verilator, 1 ns / 1 ps, memory models that overwrite on a write, as the
sign-off's simulation does).

Frame start with no read in flight (commit baf61b2). At the marking landing
the engine took ``x3_pages <= chain_pages`` for "no later read in flight",
but the count held the staged page of the frame in front, so the hold was
set with nothing in flight and ended only at a landing that needed a
``DEEP_LIMIT`` page. Each page now keeps how much of its frame has landed up
to it, and a landing sees a later read in flight when more of the frame has
been requested than has landed.

Refill behind its own channel's write-back (commit c8ce1f6). A refill no
longer waits for an S4 or posted write of its own channel: its read posts
the write and S1 takes the word from the bank's post register. The only
wait left is a forced write-back of another channel in the same bank, so
an admission waits at most 1 cycle, and the copy-loop count then stages the
next frame's first row within 15 cycles after a one-word last row, for four
channels at the limit and for two with empty calendar slots. Three channels
with empty slots still take up to 17.

Plain load of a channel made urgent in the same cycle (commit a65eb73).
``limit_one_word_ends`` seed 2 on c939ed3 gave an abort at word 4 of frame
20 on channel 216, behind a link record. The word that freed the channel's
first row also made it urgent, but only from the next cycle, so a plain
load of that cycle took the copy as plain. The engine did not yield to it,
and the copy committed 25 cycles after its row was freed, against 23. A
plain load now leaves out a channel whose word of this cycle or the one
before makes it urgent.

Read at a 4 KB cut (commit f5f2d6c). On a channel of depth 3 or more with
trigger 3, a read that ends at a 4 KB boundary inside its frame waits until
at most 12 words are staged ahead of it. This shortens the spell in which
the channels hold three pages, but ``class_row_64_depth`` still misses.

Start limit of one-read frames (commit 49c82c2). The start limit is 254
less a reserve of at most 30, which counts channels in their data state and
continuing reads outstanding, so one-read frames leave the reserve at 0
and mixed loads keep the old 224.

.. list-table::
   :header-rows: 1

   * - test
     - c939ed3
     - mended branch
   * - ``start_no_read``, seeds 1 to 8 (1 to 10 after)
     - 8 fail
     - 10 pass (49c82c2)
   * - ``limit_one_word_ends``, seeds 1 to 64
     - 1 fails (seed 2, the abort)
     - 64 pass (a65eb73)
   * - ``class_row_64_depth``, seeds 1 to 10
     - 10 fail, 67 to 80 idle results (seeds 1 to 3)
     - 10 fail, 37 to 63 idle results (49c82c2)
   * - ``shortest_frames_512``, 760 cycles, seeds 1 to 5 (1 to 6 before)
     - 6 fail
     - 3 fail, 2 idle results each (49c82c2)
   * - ``shortest_frames_512``, 662, 700 and 727 cycles, seeds 1 to 3
     - not run
     - 9 pass (49c82c2)
   * - ``shortest_frames_512``, 800 cycles, seeds 1 to 3
     - not run
     - 3 fail (49c82c2)

``limit_one_word_ends`` did not build the case of the defect report (an
idle result after a one-word last row, with an admission wait of 2 cycles)
at any seed on c939ed3, so the admission mend rests on the copy-loop count.
At 760 and 800 cycles, frames of one read on 512 channels need more than
the 256 reads outstanding that the interface allows. With ``DEEP_LIMIT`` 127
the depth test passed 8 of 10 seeds on 49c82c2, which leaves no headroom in
the pool, so the class table was not changed.

The merged RTL and testbench (commit 4775be7) passed so_func40 (the twelve
sign-off runs in 31.0 s of CPU, coverage 99.2% of lines and 98.7% of
branches, mutants 27 of 30 and 18 of 20 in control) and ci40 (140,528 cells
after the CI variant's synthesis, 59.2% at the floorplan). On a bench of
4775be7, 59 of 64 directed runs passed: ``start_no_read`` seeds 1 to 5,
``limit_one_word_ends`` 1 to 10, the limit, link, short-frame, fetch-wait
and class-row tests. The five failures are ``class_row_64_depth`` at seeds
1 to 3 (53 to 55 idle results) and ``landing`` at seeds 3 and 8 of 1 to 10,
whose own aim check found no failed beat in one cycle of its sweep (c939ed3
passes all 10; the admission timing moves the sweep's phases).
On a 512-channel bench of 4775be7, ``shortest_frames_512`` passed at 700
cycles (seeds 1 to 3) and gave two idle results at seeds 2 and 3 of 1 to 3
at 760 cycles, and ``class_row_512`` (seeds 1 to 3) and ``workload`` (seed
1) passed.

Not run
-------

Gate-level runs, equivalence, ``make model`` (the reference model keeps the
fixed start limit of 224, and the Murphi models the old admission rule),
the scan and four-state checks, and synthesis of the merged RTL in the
flow. No test builds three channels at the limit with empty calendar slots,
or the later landing of a held frame in ``start_no_read``.

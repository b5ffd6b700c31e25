Reader halves as blocks, the second page of a depth-1 channel
=============================================================

This record continues records 31 and 32. It covers the slot reader's status
entries split into one block for each segment pair, and the tree and global
route of that RTL (run r33); the 128-channel class row and the second page
that mends it; the testbench's new checks; and the function runs of this
landing. Bench runs use Verilator 5.046 and ``build.sh``.

Reader halves
-------------

In m32g, 5,947 of the 6,340 overflows that remained after 40 rounds lay at
x = 400 to 460 um, over and below ``u_seg1`` and ``u_seg2`` and in half B
(record 31). The crossing report of m32's placement counted 881 nets of the
reader's own cells across that column. Most were nets between two
combinational cells of the reader, a few microns west of the column and in
half B. The reader was synthesized as one module, so the logic optimizer was
free to build its read trees over all 384 entries in any order, and a tree
node could combine entries of both halves.

Commit ac97f33 puts the entries of channels 0 to 255 and of 256 and up into
two instances of ``txbm_slot_bank`` (``u_half_a``, ``u_half_b``). Each block
decodes the channel numbers itself, reads its entries for the request and
for S1, and selects the row of its own pair of segment macros. The reader
ORs the two results. Synthesis keeps each block as a module
(``SYNTH_UNITS``, and the clock gates take the block's enables as before).
The floorplan sizes each half from its block, and ``check-regions`` takes a
half's cells by block name.

The function is unchanged. The twelve sign-off tests at seeds 1 to 3 and 19
runs of eleven directed tests gave logs identical to those of the RTL before
the change (de13ee2), line for line apart from Verilator's closing lines,
failures included (``class_row_128`` at seed 1 and ``limit_one_group`` in two
groups at seeds 1 and 3, both known then). A bounded check of the two readers
against each other (Yosys ``sat``, 8 cycles from an all-zero state, CHANNELS
384) ran into its limit of 3,000 s and is undecided.

.. list-table::
   :header-rows: 1

   * - figure
     - m32 (RTL 3a0a58f, flat reader)
     - r33 (RTL ac97f33, blocks)
   * - cells after the flow's synthesis
     - 130,598
     - 136,321
   * - slot reader, cells and area
     - 26,669, 4,187 um2
     - 28,898, 4,464 um2 (block A 18,403, block B 9,241)
   * - nets over ``u_fb1`` and ``u_seg0`` after placement
     - 1,364 (reader's own 810)
     - 1,135 (reader to refill 603, reader's own 166)
   * - nets over ``u_seg1`` and ``u_seg2`` after placement
     - 1,187 (reader's own 881)
     - 714 (reader's own 391)
   * - first global route of the placement, no extra rounds
     - 32,238
     - 6,818
   * - overflow after 40 rounds on the tree
     - 6,340 (m32g)
     - 26
   * - wire after 40 rounds
     - 3,001,080 um
     - 2,847,240 um

The RTL of r33 is that of de13ee2 with the blocks. Of its 5,723 more cells
against m32, the engine has 2,272, the reader 2,229 (the held bit of record
31 and the blocks), the page table 630 and the refill 626.

The first routes were made with a scratch script (the flow's layer
adjustments, two threads, no extra rounds). Binned by 20 um, the first route
of r33 left 3,516 overflows over ``u_fb1`` and ``u_seg0`` (x = 320 to 380 um)
against 11,455 in m32, and 501 over ``u_seg1`` and ``u_seg2`` (x = 400 to
460 um) against 8,246. The engine's column (x = 160 to 240 um) kept about
1,800, as in m32.

Tree and global route of r33
----------------------------

r33 is ``make place``, ``make cts`` and ``make stage-grt`` of ac97f33, 8
threads, in a build folder of its own. Placement ended at 58% and the tree
at 63% of the core. After the tree::

    clk_core   setup slow worst     32.3 ps  tns        0.0 ps  violations 0
    clk_core   hold  fast worst      3.9 ps  tns        0.0 ps  violations 0
    clk_fabric setup slow worst     41.5 ps  tns        0.0 ps  violations 0
    clk_fabric hold  fast worst      3.7 ps  tns        0.0 ps  violations 0

Hold repair put in 723 buffers in the functional pass and 951 in the pass
for scan inputs (687 and 1,104 in m32).

The global route's 40 rounds took 2 h 40 min and left 26 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              721070        491558           68.17%             1 /  0 /  2
    M4             1277971        939545           73.52%             1 /  0 / 12
    M6             1104428        583864           52.87%             1 /  0 / 12
    Total          7136459       4107451           57.56%             3 /  0 / 26
    [INFO GRT-0018] Total wirelength: 2847240 um

Before repair, on the routed estimate::

    clk_core   setup slow worst   -594.2 ps  tns  -161463.5 ps  violations 2090
    clk_core   hold  fast worst    -69.7 ps  tns    -3630.8 ps  violations 292
    clk_fabric setup slow worst      5.5 ps  tns        0.0 ps  violations 0
    clk_fabric hold  fast worst    -12.3 ps  tns     -172.5 ps  violations 33

The worst path runs from ``u_context/s1_channel[7]`` to
``u_engine/x2_chain``, where an AND4x1 drives 66.7 fF of detoured wire
(750 ps of slew). The next ones run from the context's S1 channel through
the reader's S1 read in half A to the refill's ``r2_empty`` (-335.8 ps),
with 380 ps in one buffer on the way east. The repair of the stage (design
rules on 152,667 nets, then setup and hold) was still in its design-rule pass
at this landing, about 1,000 nets a minute. The route is kept only in the
stage's own database, which is written at its end, so it was lost when the
run was stopped at the landing.

Commit 6980a91 makes the stage write the router's segments after its
rounds, and ``GRT_RESUME=1`` reads them back in place of the rounds. On the
flow's gcd example the route read back gave guides identical to those of
the route that wrote it, through the incremental route after the repair. It
has not run on the block.

Class row for 128 channels
--------------------------

On de13ee2 ``class_row_128`` (0x0000_3001, ``DEEP_LIMIT`` 76) passed 5 of
seeds 1 to 10. Every failure follows a read of one 16-byte unit. At 128
channels a word lasts 256 cycles, and with one page the next read goes out
only once that short page has been copied, with 2 or 3 words staged (512 to
768 cycles) against a round trip of about 850:

* seeds 1, 4 and 10 (770 to 779 cycles): with 32-byte chunks the one-unit
  shortening gives a one-unit read in every frame with an odd number of
  units, and the frame's last read, waiting for that page, had not landed
  (abort at word 4k + 2, for example channel 276 at word 6);
* seed 7 (646 cycles): a read cut at a 4 KB boundary and a shortened read,
  each of one unit, each waited for the page before it, and word 44 landed 8
  cycles before its request;
* seed 9 (651 cycles): the last read, which carried a link record, waited
  for the one-unit page, and the next frame came 1,024 cycles after the last
  word against the 820 allowed.

No setting fits the row on that RTL (seeds 1 to 10): 0x0000_3101 passed 7,
0x0000_3201 6 (pool peak 125 to 128 pages), and 0x0000_0002 with
``DEEP_LIMIT`` 127 6 (link gaps of 1,024 cycles).

Commit 38ca728 lets a depth-1 channel with trigger 3 take a second page,
counted in ``DEEP_PAGES`` under ``DEEP_LIMIT``, for the read that reaches its
frame's end (also when a 4 KB cut splits it) and for the read that starts at
a 4 KB boundary, neither being the frame's first read. Such a read may start
with one word more than the trigger, and such a channel no longer shortens a
read whose full chunk ends exactly at a 4 KB boundary. Other classes are
unchanged. The trial of record 31 (every depth-1 channel) made
``short_frames`` peak at 128 pages at the reset class and
``short_frames_full`` abort, and with 0x0000_3101 ran the pool dry at seed
18, which is why the rule is limited to trigger 3. Commit d6e588a states the
rule in the interface and derives the row in the models document; the row
stays 0x0000_3001 with ``DEEP_LIMIT`` 76.

Commit 15a2ce2 changes the testbench's depth and trigger checks to the new
rule, written from the interface text and not from the RTL. Before it, ``landing``
(seeds 1 to 3), ``fetch_waits`` (1 and 2) and ``class_row_128`` failed on
those checks alone. Faults put by hand into a scratch copy of the engine
show the changed checks still failing:

.. list-table::
   :header-rows: 1

   * - fault
     - runs
     - result
   * - second page on trigger 2
     - ``class_row_256`` and ``fetch_waits``, seeds 1 to 3
     - fails all six (depth and trigger checks)
   * - second page for every read inside a frame
     - ``landing`` and ``class_row_128``, seeds 1 to 3
     - fails all six (depth check)
   * - a third page
     - ``class_row_128``, seeds 1 to 10
     - fails at seeds 6, 7, 9 and 10, where the fault fired
   * - second page for a frame's first read
     - ``class_row_128``, seeds 1 to 3; ``landing`` and ``fetch_waits``
     - fails ``class_row_128`` (first-fetch check) but not the others: the
       depth check counts only pages that it knows to be held

Testbench checks for surviving mutants
---------------------------------------

Commit 8f6868f strengthens two of the twelve sign-off tests. In ``limit``
channel 292 runs 332-byte frames, so a frame end comes every 332 cycles
beside plain copies, and the test ends with the case of
``limit_first_frame`` on channel 277. ``fabric_reset`` ends with 20 depth-2
channels reset while a read is outstanding and the next one is being
decided. With faults inserted by hand into a scratch copy of the RTL, the
new checks fail for the behaviour of mutants 19 (every copy taken as a
frame end), 98 (the drain's wait for a fetch) and 105 (a held bit always
clear, on channel 277 only) of so_func33. For mutants 2, 31, 32, 106 and 109
no input was found that breaks a rule at the ports with a single channel or
page affected (they cost throughput only, or their case did not occur), and
101 needs the page pool to run dry, which only ``class_row_64`` does.

Function runs
-------------

``signoff run --only lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - so_func34
     - ac97f33 (blocks, testbench of de13ee2), 4 threads
     - passes; bench 16 of 16 in 28.8 s; mutants 28 of 30, 17 of 20 in
       control; survivors 2, 21, 97, 100 and 102
   * - so_func35
     - 0d5f8c0 (with 8f6868f), 3 threads beside the global route
     - passes; bench 46.2 s of CPU under load; mutants 28 of 30, 18 of 20;
       survivors 2, 21, 100 and 102
   * - so_func36
     - e96b53e (this landing's RTL and testbench), 5 threads
     - passes; bench 16 of 16 in 42.4 s of CPU beside the global route's
       repair; coverage 99.2% of lines and 98.8% of branches; mutants 27 of
       30, 18 of 20 in control; survivors 2, 4, 21, 100 and 102

``make early`` (synthesis to global placement in CI's variant, its checks
and ``signoff run --early``) passed in a clean clone of e7905e6 (ci36, 4
threads), with 134,956 cells after synthesis and 57.7% at the floorplan.

The draw changed with the reader's netlist and again with the refill's.
Survivors 2 (the refill's urgent flag kept at admission), 21 (the refill's S3
end at 1, 19 before) and 100 (a page decode bit, 106 before) are faults of
so_func33 that the testbench still misses. 102 holds the refill's
``f1_end`` at 0 in the branch that frees F1, and 4 inverts one entry's
``segment_free`` in half A's block. Both are new in this draw and have no
test yet. The refill change of 9327897 lowered the workload's page peak from
18 to 8 (so_func35 against so_func36).

Seeds of this landing's RTL
---------------------------

With the bench binary that so_func36 built from e96b53e, every one of these
110 runs passes:

.. list-table::
   :header-rows: 1

   * - tests
     - seeds
   * - the twelve sign-off tests
     - 1 to 3
   * - ``limit_one_group`` in one, two and four groups
     - 1 to 5 each
   * - ``limit_fixed`` and ``limit_drawn`` in one, two and four groups
     - 1 and 2 each
   * - ``class_row_128``
     - 1 to 10
   * - ``class_row_4``, ``_8``, ``_16``, ``_32``, ``_64``, ``_256`` and
       ``class_row_32_cut``
     - 1 to 3
   * - ``limit_first_frame``, ``short_frames_full`` (749 cycles) and
       ``fetch_waits``
     - 1 to 3
   * - ``short_frames_full`` (764 cycles), ``lost_twice_reset`` and
       ``lost_twice_error``
     - 1 and 2
   * - ``deep_dropped``
     - 1

Not run
-------

No layout of the RTL with the refill and engine changes of records 32 and
33 (9327897, 38ca728); the flow of this landing's RTL has run only in
r33, without them. No detailed route, ECO, gate-level run, equivalence or
sign-off of any of it. The bounded check of the reader is undecided. The
512-channel class row was not run on 38ca728.

Owed records, the frame start hold and the reader's halves
===========================================================

This record continues record 30. It covers five port defects found on the
RTL of commit cb1048b and their mends (the frame-end stop, the lost bit after
a skipped frame, a channel's first frame under spread host latency, four
channels at the limit in one refill group, and the class rows for 32 and 128
channels), the documents' changes to the full-rate rule, the global route of
the tree of m32 with the committed flow, and two placement trials on the slot
reader's halves. Bench runs use Verilator 5.046 and the bench binary of
``build.sh`` in the working tree unless a row says otherwise.

Frame-end stop
--------------

Fetching stopped while the frame-ending reads outstanding plus the records
waiting reached ``END_LIMIT`` (88), a limit sized for about 55 frame ends.
Frame ends bunch far above their mean at the full rate, and the stop then
held back frames' last reads. With 65-byte frames on all 384 channels, a
``SETUP`` every 8 cycles and reads after a fixed 749 cycles, the stop was on
for 2,124 cycles and channel 94 aborted at word 6 of its first frame::

    BENCH FAIL at 8918.225 ns: channel 94 request at 8911.975 ns: abort at word 6 of frame 0,
    where every request must get data (its data landed at 8907.870 ns, 3 cycles before the request)

With the stop taken out, the peak of frame ends outstanding plus records
waiting was 126 at 749 cycles, 108 at 764 and 111 at 800 (384 channels), and
above 127 at 512 channels, where the counter saturated. The rule also covers
frames of 9 bytes at 384 channels, which need about 205 frame ends
outstanding, so only the 256 entries of the read FIFO bound the count, and a
record queue of that size (28-bit entries) would cost about 7,000 flops.

The mend (commits b353e87, 6828f7b, 77824ba) takes the stop out. A landing
never waits for a record entry. It posts its ``FRAME_DONE`` in S3 when the
queue has an entry for it and for every other posting operation in flight,
and otherwise sets a per-channel owed flag, keeping the lost flag for bit 59.
An owed channel issues no read until its record is posted, so it owes at
most one, and its next pick posts it with the length from the tail page or
the emptied chain's head and tail fields. A ``SETUP`` of an owed channel gets
``SETUP_REJECT``. The record queue stays at 96 entries. The engine alone
grew from 49,988 to 52,105 cells (Yosys, ``abc -D 1250``, enables mapped to
multiplexers).

Frames of 9 to 16 bytes on 384 channels and 7 to 8 bytes on 512 channels
still give idle results at 800 cycles, before and after the mend: frames of
one read are all frame starts, and the start limit (160) and the length
queue (128) hold them below the roughly 205 outstanding they need.

Lost bit after a skipped frame
------------------------------

After the skip branch closed a frame whose read was lost in a fabric reset,
a second lost read of the same frame landed in state header and set the
lost flag, so the next frame's ``FRAME_DONE`` had bit 59. Only a landed read
with a failed beat now sets the flag (b353e87). A lost read never needs to,
because every read of its frame behind it is drained as lost too, and the
frame's last read carries the mark if it was issued. With read errors
instead of a reset the case does not arise: after an error the engine keeps
fetching the frame, and the next record comes back behind every read of it.

A channel's first frame under spread host latency
-------------------------------------------------

The slot reader opened a frame as soon as its sop row was staged. A channel
set up under load gets its first frame's first read back while later reads
are still in flight, each up to 800 cycles, and at 1 byte a cycle the second
row is due 128 cycles after the first::

    channel 277 request at 4839.475 ns: abort at word 16 of frame 0, where every request
    must get data (its data had not landed)

The engine now holds such a frame (5bbf3d5): each page keeps the count of
pages ahead of it in its chain (3 bits in the page table), and the reader's
entry has a held bit that keeps the sop row from opening until the frame's
last read has landed, no read of the channel is in flight, or the chain
holds half the depth (at most 8 pages). The first version held every frame
that landed into an empty chain, and ``class_row_64`` then failed at seeds 7
and 10 with idle results between frames and no link record between (channel
348, 512 cycles), since an idle result between frames is an underrun once a
channel has sent its first word. A fresh flag per channel, set by an
accepted ``SETUP`` and cleared by the landing of a frame's first read, now
limits the hold to the first frame after ``SETUP`` (f4623b7). The reader
grew from 31,128 to 33,077 cells and the page table from 19,287 to 20,681
(each alone, as above, before the fresh flag's 384 flops).

Four channels at the limit in one refill group
----------------------------------------------

An urgent grant kept its whole group of 32 channels out of the urgent
summary until the copy had left S1, so urgent picks of one group came at
least 5 cycles apart, and the copy-loop count had no bound for three or four
channels at the limit in one group. A group is now open for an urgent grant
when none of its urgent grants is in the next stage, the group stage or its
first cycle in the request register, or when the group shows two urgent
channels (0a9ff72, 91 cells). The count then gives 17, 18, 19 and 25 cycles
at admission waits of 0, 1, 2 and 3 for any placement of four channels.

The failing runs themselves followed a last row that holds one word, whose
next frame's first row must be staged within 15 cycles. Frame ends (an
urgent copy of a frame's first half or one of its last two halves) now take
F1 ahead of the other urgent copies (4270e95, 6 flops, 22,026 cells for the
refill alone against 21,321). The count gives 15 to 17 cycles for a frame end
with no other frame end in flight and 17 to 19 with others, so one idle
result after a one-word last row remains possible. Reproductions with
``class_row_4`` on channels 225, 232, 246 and 253 and on 0, 96, 192 and 288
(40,000-cycle window, seeds 1 to 60, a scratch copy of the bench) passed 60
of 60 and 59 of 60 before the F1 change and 60 of 60 each after it.

Class rows for 32 and 128 channels
----------------------------------

At 32 channels (0x0000_0203, ``DEEP_LIMIT`` 76) a frame that ended in a short
page, followed by a first read cut at a 4 KB boundary, left 10 to 12 words
against the 13.3 that a round trip needs, and the row aborted at word 2 or 6
in 6 of 90 runs at fixed latencies of 400 to 800 cycles. The class table
now gives 0x0000_0204 with ``DEEP_LIMIT`` 96 (0fb0564): 90 of 90 on cb1048b.

At 128 channels no class setting passed on the present RTL (0x0000_0002 with
``DEEP_LIMIT`` 127 passed 19 of 40, 0x0000_3101 16 of 40). A trial change of
the depth-1 fetch rule, in which a depth-1 channel takes a second page for a
frame's last read and for the read after a 4 KB cut, with 0x0000_3101,
passed seeds 1 to 10 at 384 and 512 channels and 57 of 60 runs at fixed
latencies, on a copy of the testbench that allows the second page. It
changes what the interface allows a depth-1 channel to hold, the project's
testbench fails 18 of 36 sign-off runs on it until its depth checks follow,
and it still misses 3 of 60, so it was not taken.

Documents
---------

The interface now states the full-rate condition for each channel (its count
at least 8 bytes times its requests a cycle), gives every channel, depth 1
included, the allowance of 820 cycles a link record, and says that the first
request after a restart can get the new chain's data. The units document
no longer repeats the bit-59 rule of the Lost frames paragraph.

Global route of m32's tree
--------------------------

m32g is ``make stage-grt`` of main (commit cb1048b, reserve 0.15 on M5 to M7)
on m32's tree (RTL 3a0a58f), 2 threads. Its 40 rounds took 4 h 21 min and
left 6,340 overflows, about as many as m31 with the smaller reserve::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              726362        512631           70.58%             5 /  1 / 476
    M4             1276656        966408           75.70%             6 /  1 / 1210
    M5             1514121        945951           62.48%             2 /  2 / 257
    M6             1104428        613208           55.52%             7 /  1 / 3749
    M7             1266943        331441           26.16%             4 /  1 / 620
    Total          7138803       4300519           60.24%            25 /  7 / 6340
    [INFO GRT-0018] Total wirelength: 3001080 um

Binned by 20 um, 5,947 of the 6,318 overflows of its congestion report lie at
x = 400 to 460 um, over and below ``u_seg1`` and ``u_seg2`` and in half B.
The column of ``u_fb1`` and ``u_seg0`` and the engine, which carried most of
the first route's overflow, ended with about 100 and 190. Core setup before
repair was -1,125.2 ps (3,265 endpoints) and hold -388.8 ps, so the repair
was stopped. Neither reserve routes the present RTL, and the slot reader's
crossing of its middle column is what remains.

The first route of m32's placement (scratch script, one thread, the flow's
layer settings, no extra rounds) had 32,238 overflows (M4 21,431, M6 5,964,
M2 4,807). Binned by 20 um, 11,455 lay over ``u_fb1`` and ``u_seg0`` (x =
320 to 380 um, above the strip) and 8,246 over ``u_seg1`` and ``u_seg2`` (x =
400 to 460 um).

Placement trials on the reader's halves
----------------------------------------

The plan puts status entries 0 to 255 of the slot reader in half A and 256
and up in half B. On m32's placement the entries of both halves lie on both
sides of the ``u_seg1`` and ``u_seg2`` column, most of them in the strip
below the macros, because nothing ties an entry to its segment macros: an
entry's nets go to the request and write-back decoders, the read tree toward
the slot pins and the refill's ``segment_free`` and ``segment_empty``.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - f1, ``KEMI_FENCES=half_a,half_b`` from m32's synthesis (4 threads)
     - global placement diverged at iteration 530 (``GPL-0305``), as fenced
       placements of the old floorplan did
   * - e1, entries outside their half moved into it at their height and held
       during an incremental global placement of m32's global placement, then
       legalized (scratch script)
     - HPWL 1,914,214 um against 1,606,501 for the same steps without the
       move; first route 321,807 overflows against 30,565, most of them in
       the strip at x = 380 to 480 um

Keeping the entries in their halves costs more than it saves, so the halves
remain a share of the width only.

Tests
-----

New directed tests, outside the twelve sign-off runs, each failing on
cb1048b at every seed tried for the reason given above:
``short_frames_full`` (749 cycles, and 764 with ``+host_latency_cycles``),
``lost_twice_reset``, ``limit_first_frame`` and ``class_row_32_cut``. Two
more pass on cb1048b and do not catch their case: ``lost_twice_error`` (read
errors on two reads of one frame, which the RTL handled) and
``limit_one_group``.

.. list-table::
   :header-rows: 1

   * - test
     - cb1048b
     - present RTL (20aff7c, testbench of 8438930)
   * - ``short_frames_full``, 749 and 764 cycles
     - fails at seeds 1 to 10, each latency
     - passes at seeds 1 to 10, each latency
   * - ``lost_twice_reset``
     - fails at seeds 1 to 10
     - passes at seeds 1 to 10
   * - ``lost_twice_error``
     - passes at seeds 1 to 10
     - passes at seeds 1 to 10
   * - ``limit_first_frame``
     - fails at seeds 1 to 10
     - passes at seeds 1 to 10
   * - ``class_row_32_cut`` (0x0000_0204, ``DEEP_LIMIT`` 96 on the present RTL)
     - fails at seeds 1 to 10 with 0x0000_0203
     - passes at seeds 1 to 10
   * - ``limit_one_group``, one, two and four groups
     - fails at 5 of seeds 1 to 20, 3 of 1 to 5 and 2 of 1 to 5
     - fails at 0, 7 and 1 of seeds 1 to 10 (13 of 30 without the F1
       order of 4270e95)
   * - ``class_row_128``
     - passes at 2 of seeds 1 to 10
     - passes at 5 of seeds 1 to 10
   * - the twelve sign-off runs
     - pass at seed 1
     - pass at seeds 1 to 3 (and 1 to 10 with the testbench of c70e573,
       before the depth-1 link allowance)

The failures of ``limit_one_group`` on the present RTL are idle results 8
cycles after a one-word last row, and at two seeds with two groups an abort
at word 2 of a frame whose data had landed about 1,000 ns before. The
128-channel row passes more often only because the testbench now grants
depth-1 channels the link allowance.

so_func33 (``signoff run --only lock,design,bench,coverage,mutants`` on
8438930, 8 threads) passed: bench 16 of 16 in 27.7 s, 99.2% of lines and
98.8% of branches, mutants 26 of 30 and 15 of 20 in control. Its survivors
are new to this draw and have no better test yet:

* 2 (all), the refill's urgent flag kept on admission;
* 19 (all), the refill's S3 end of a copy stuck at 1;
* 31 (all) and 106 (control), page decode bits of the frame-buffer writer;
* 32 (all), the engine's hold write taken on every state write;
* 98 (control), the drain's wait for a fetch in S2;
* 101 (control), the fresh flag read as 1, which would hold every frame;
  ``class_row_64`` failed at seeds 7 and 10 with that behaviour, but the
  twelve sign-off runs do not cover it;
* 105 (control), the reader's held bit cleared on every cycle of one entry;
* 109 (control), the reader's open bit inverted in the data decision.

Not run
-------

No layout of the mended RTL was built: no synthesis by the flow, tree,
global or detailed route, ECO or sign-off of it. ``make model`` was not run.
Gate-level runs and equivalence were not rerun. The owed flag, the fresh flag
and the F1 order have no model.

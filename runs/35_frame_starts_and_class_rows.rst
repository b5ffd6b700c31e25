Frame starts behind links, the 64-channel row and the shortest frames
=====================================================================

This record covers three port defects of the RTL of 398c39f, the RTL
changes for them, the testbench's new directed tests and the function runs
of this landing (commit d185e54). Bench runs use Verilator 5.046 and
``build.sh``; "scratch" runs used copies of the testbench outside the
repository, built at CHANNELS 384 or, with ``-DTB_CHANNELS=512``, at 512.

Frame starts behind link records
--------------------------------

Four channels at the per-channel limit (0x0000_0214, ``DEEP_LIMIT`` 76,
frames of 1,640 to 2,048 bytes) with two link records in a row every ten
frames aborted at word 16 of the frame behind the links. The link chase
emptied the channel, the frame's first read landed into an empty chain and
its sop row went out at once, and its second read landed more than 128
cycles later. The frame start hold covered only the first frame after
``SETUP``, because only an accepted ``SETUP`` set the engine's fresh flag.

Commit 0fdd2a4 sets the fresh flag also on every header that is not a frame
header, on a lost header read and on a lost or failed data read, and holds
a frame start while the refill drops a frame of the channel. It did not
reach a frame whose first page lands while the last pages of the frame
before are still in the chain: that frame was opened on its first row and
still aborted at word 16 when the channel ran dry right after the landing.
Holding at such landings with the per-channel held bit stopped the whole
frame in front of it in ``class_row_8`` seed 3, because the bit stopped the
channel's next sop row, whichever frame it belonged to.

Commit b9ad8d1 ties the hold to its frame. The engine marks the first page
of a frame that may find the channel dry (the cases of the fresh flag and
the refill's dropping flag), the page table keeps the mark for each page,
and the refill writes it into the sop row's metadata as code 100001 (sop, no
eop, count 1), which no other row uses. The reader holds a sop row only when
it is marked and the held bit is set, so the rows of a frame in front are
sent as usual, and the engine may set the held bit at a landing into a chain
that still holds pages. The page count that ends the hold restarts at each
frame's first page. One flag per channel (``marked_q``) keeps a second frame
from being marked while the first marked row is unsent. The engine grows by
2,614 cells and the page table by 383 (Yosys generic synthesis, CHANNELS
384); the flow's synthesis counts 138,929 cells for d185e54 against 135,641
for c7db38a.

.. list-table::
   :header-rows: 1

   * - run
     - 398c39f
     - 0fdd2a4
     - b9ad8d1
   * - scratch, 384 channels, seeds 1 to 30
     - 13 fail
     - 5 fail (3, 11, 14, 18, 24)
     - 30 pass
   * - scratch, 512 channels, seeds 1 to 30
     - 13 fail
     - 4 fail (3, 11, 18, 24)
     - 30 pass
   * - ``link_dry_start``, seeds 1 to 10
     - 10 fail
     - 10 fail (c7db38a)
     - 10 pass

``link_dry_start`` places the host latency at the two ends of its range
around each frame behind the links (760 cycles for the reads before it, 240
for its first data read), so that the channel is empty and the second read
lands about 500 cycles after the first. On c7db38a it failed at every seed,
for example seed 1: channel 150 aborted at word 16 of frame 4, whose word 0
landed at 10,659.9 ns and word 16 at 11,233.9 ns. With b9ad8d1 the longest
gap behind two link records was 888 cycles, against the 1,640 allowed. The
test has not run at 512 channels.

The 64-channel row
------------------

With 0x0000_0103 and ``DEEP_LIMIT`` 127, two causes gave idle and abort
results. A frame's last page can hold one word and a page cut at a 4 KB
boundary two, and two such pages fill a depth of 3, so the read behind them
went out with too little staged ahead of it (scratch chains with a cut
behind a short last page failed 9 of 12 seeds). And the pool stayed at 128
pages, so round trips behind link records grew to about 1,000 cycles
(``class_row_64`` seed 20 at both channel counts, 1,024 cycles against the
820 allowed).

No plain class fits the pool at 64 channels. Commit e3f24ee keeps the last
two pages of the depth, on a channel of depth 3 or more with trigger 3, for
a read that starts at a 4 KB boundary and for a frame's first read behind a
tail page of at most four beats; every other read stops at the depth less
two. The row becomes 0x0000_3204 with ``DEEP_LIMIT`` 96 (models document,
Table for other channel counts, with its derivation).

.. list-table::
   :header-rows: 1

   * - run
     - 0x0000_0103, 127
     - 0x0000_3204, 96
   * - ``class_row_64``, seeds 1 to 24, 384 and 512 channels
     - 23 and 23 of 24 (seed 20)
     - 24 and 24 of 24
   * - scratch cut chains, seeds 1 to 12
     - 3 of 12
     - 12 of 12
   * - ``class_row_64_cut``, seeds 1 to 10
     - 2 of 10 (398c39f)
     - 10 of 10 (c7db38a)
   * - ``class_row_64_depth``, seeds 1 to 10
     - 0 of 10 (398c39f)
     - 0 of 10 (c7db38a)

``class_row_64_depth`` ends every channel's frame 1 at a 4 KB boundary in a
full chunk, a one-unit read cut there and a one-unit read with frame 2's
record, at about the same byte of every chain, at 800 cycles. On c7db38a
every seed gives idle results before frame 2, 128 to 384 cycles after the
frame before ended (31 channels at seed 1), and so does every seed with
``+cut_layout=1``.

At seed 1, channel 12 sent the cut read (...0ff0) and the read with frame
2's record (...1000) 2,900 cycles before its frame's last word, with 16 or
more words still staged, where about 1,465 cycles would do. Every channel
then holds three pages until its full page is freed, and asks for a fourth
as soon as the record lands; up to 51 channels held three pages at once,
102 beyond their first against ``DEEP_LIMIT`` 96, so frame 2's first read
waited for ``DEEP_PAGES`` to fall and went out 1,774 cycles after the
record had landed. With ``DEEP_LIMIT`` 127 ``DEEP_PAGES`` stayed at 127
and the pool at 128 pages, and 18 of 20 runs still failed.

A block that issues each read just in time holds three pages on a channel
only for the 569 cycles from 1,465 cycles before the frame's last word to
896 before it, and at most 38 of this run's 64 frame ends fall in any such
span, which needs 76 pages beyond the first, within the row's 96. So the
input is one that a block meeting the interface can serve, and the engine
needs a fetch trigger on a deeper channel that waits for the words staged
ahead of the read to fall to a set level (about 7 words, about 13 for a
frame's last read with the next record), in place of the page counts. It
was not built, and the miss is open. The spread of the frame ends in this
test comes from the block's own start-up: if all 64 fell within 569 cycles,
as the test's comment intends, no block could serve it within the 127 pages
that ``DEEP_LIMIT`` allows, so the test's stimulus needs a bound of its own.

The shortest frames
-------------------

Frames of 9 to 16 bytes on 384 channels, whose reads are all first fetches,
gave idle results from the first calendar round after every channel had
sent its first word. The length queue (128 entries) was full in 43 to 51%
of the cycles and the start limit (160) in 14 to 17%, while the workload
needs about 205 frame starts outstanding. Commit bacae44 keeps the length
of a frame of one read in the count field of its context word, so that
such reads take no length queue entry, and raises the start limit to 224,
with a drop limit of its own at 160 (plan, Reads outstanding). The engine
grows from 73,292 to 73,569 cells (Yosys, ``synth -flatten``, CHANNELS 384),
with no new flop.

.. list-table::
   :header-rows: 1

   * - run
     - 398c39f
     - bacae44 or c7db38a
   * - scratch, 384 channels, 9 to 16 bytes, 607, 700 and 800 cycles, seeds 1 to 5
     - 15 fail
     - 15 pass
   * - scratch, 512 channels, 7 to 16 bytes, 607 cycles, seeds 1 to 5
     - 5 fail
     - 5 pass
   * - scratch, 512 channels, 7 to 16 bytes, 700 and 800 cycles, seeds 1 to 5
     - 10 fail
     - 10 fail
   * - scratch, 512 channels, 7 and 8 bytes, 607 and 800 cycles, seed 1
     - not run
     - 2 fail
   * - ``shortest_frames``, seeds 1 to 3, at 607 and 800 cycles
     - 6 fail
     - 6 pass (c7db38a)

At 512 channels frames of 7 to 16 bytes need more read FIFO entries than the
start limit leaves them. A trial with a FIFO of 512 entries and a start
limit of 440 (85,970 engine cells, 12,401 more) passed 7 to 16 bytes at 700
and 800 cycles, but frames of one word still failed at 800 cycles with no
limit reached, at 0.79 context operations a cycle. It was not taken, and
both cases stay open.

Testbench
---------

The testbench gains ``link_dry_start``, ``class_row_64_depth``,
``class_row_64_cut`` and ``shortest_frames``, none of them in the twelve
sign-off runs, and the 64-channel row's setting in one place. ``core_reset``
gains a last phase of short frames on parked channels, which catches the
inverted ``segment_free`` of one entry (mutant 4 of so_func36), and
``limit`` a first phase of four group-7 channels with aligned one-word frame
ends, which caught the stuck ``f1_end`` (mutant 102) at seeds 1 to 3 on the
RTL of 398c39f. The urgent flag kept at admission (2), the stuck ``s3_end``
(21) and the page-85 write select (100) broke no rule in the runs tried.

Function runs
-------------

so_func37 (``signoff run --only lock,design,bench,coverage,mutants``, three
threads, beside the flow) passed on c7db38a, before the mark of b9ad8d1:
bench 16 of 16 in 50 s of CPU, lines 99.2% and branches 98.7%, mutants 27
of 30 and 18 of 20 in control. so_func38 passed on d185e54, this landing's
RTL and testbench:

.. list-table::
   :header-rows: 1

   * - figure
     - so_func38 (d185e54)
   * - bench items
     - 16 of 16, the twelve runs in 41 s of CPU (goal 40 s, missed)
   * - lines, branches
     - 99.2%, 98.7%
   * - mutants, all and control
     - 27 of 30 (90%), 17 of 20 (85%)
   * - survivors
     - 2, 21, 27; 99, 101, 102 in control

Survivor 2 keeps the refill's urgent flag at admission, 21 holds its S3 end
of a copy at 1, 27 inverts one channel's dropping flag as the engine reads
it in S1, 99 holds page 85's write select at 1, 101 keeps page 106's start
mark from being written, and 102 holds ``f1_end`` at 0. The new ``limit``
phase caught the ``f1_end`` fault on the RTL of 398c39f but not on c7db38a
or d185e54, since its catch depended on the timing of the draw.

138 bench runs of d185e54 (the twelve at seeds 1 to 3, the new tests, the
class rows, the per-channel limit tests, ``fetch_waits``,
``short_frames_full``, ``deep_dropped`` and ``lost_twice_*``) gave 128
passes; the 10 failures are ``class_row_64_depth`` at seeds 1 to 10. On
c7db38a the same list gave 118 passes, with ``link_dry_start`` failing as
well. ``make early`` passed in a clean clone of d185e54 (ci38; 138,929 cells
after the CI variant's synthesis, 58.8% at the floorplan) and of c7db38a
(ci37).

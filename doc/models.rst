Class table
===========

A class sets how far ahead the engine runs for a channel. Its depth counts
pages staged and reads in flight, so it is sized from the time from a fetch
to the copy of the page's last row. The pages in use are counted only from
the landing (specification, section Page rule). By Little's law they equal
the page rate times the mean time from landing to last copy, and at the full
slot rate the block moves 4 bytes a cycle, so with 32-byte chunks a page is
taken every 8 cycles. The reference model measures 31.8 bytes per page on the
sustained workload, because frames end inside a chunk.

The derivations below were made with the page taken at the fetch, where the
depth and the pool were the same quantity. They still give the depth, and
the tables show the pages of both rules where we measured them.

The reference model uses the times below. The loop length, the pick rates and
the round trip are the plan's, and the split of the loop into steps is ours.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - fetch to first beat in the frame buffer (host latency and both crossings)
     - 800
   * - one 16-byte beat landed
     - 1
   * - refill pick to segment write
     - 8, plus 1 when the slot read holds the macro
   * - segment write to row valid
     - 1
   * - refill loop of one channel (one copy in flight)
     - 10
   * - refill pick, engine request, framer request
     - one every 2 cycles each
   * - header read to next fetch of the channel (round trip)
     - 820

A depth-1 channel fetches its next page when its segment holds at most
``trigger`` words. At one slot in *S* the channel takes a word every 2\ *S*
cycles. The page is copied about 850 cycles after the fetch, so the fetch has
a slack of (``trigger`` + 1) x 2\ *S* - 850 cycles before the channel runs
dry. Queueing for a free page and for the refill pick must fit in that slack.

Design point
------------

At 512 channels a channel takes a word every 1,024 cycles:

* ``trigger`` 0 fetches when the segment is empty. Both rows of the page
  copy at once, the page lives about 850 cycles and the pool holds
  850 / 8 = 106 pages. The slack is 1,024 - 850 = 174 cycles.
* ``trigger`` 1 fetches with one word left. The first row copies on landing
  and the second waits for the next slot, so the page lives up to 1,034
  cycles, which asks for 129 pages. The slack is 2,048 - 850 = 1,198 cycles.

With the page taken at the fetch and ``trigger`` 1 the pool saturated and
regulated itself: 0.1256 pages a cycle with a mean lifetime of 946 cycles,
119 pages (measured mean 119.8, peak 128), and no underrun at 512 channels.
With the page taken at landing the same run needs 32 pages on average (peak
128 in bursts) and stays at full rate, and at 384 channels 20 pages. With
``trigger`` 0 the 174 cycles of slack are used up by the refill's
round-robin wait and by queueing, and the run collapses into underruns under
either rule. The sustained workload therefore uses ``trigger`` 1, which is
the reset value of the ``CLASS`` registers.

Four channels at the limit
--------------------------

A channel at one slot in four takes 1 byte a cycle. Within a frame this
needs 850 bytes in flight, or 7 pages of 128 bytes. The frame boundary needs
more. The next header is read only after the last data fetch of the frame,
and the next frame's first data lands about 1,670 cycles after that fetch
(two round trips). The channel must hold 1,670 bytes at that point, and
with 1,518-byte frames a page carries 126.5 bytes on average, so the depth
is at least 1,670 / 126.5 = 13.2. The model gives idle slots at depth 13
(350 in 20,000 requests) and none at 14. A link record between two frames
adds a third round trip, 2,490 cycles in all, and asks for a depth of
2,490 / 126.5 = 19.7. With host rings of 16 KB (a link record every ten
frames) depth 16 leaves 708 idle slots and depth 20 none, so we use 20.
Deep channels stay at their depth while backlogged, so the four channels
hold 4 x 20 = 80 pages staged or in flight (measured peak 80, mean 74.1) and
need 4 x 19 = 76 pages beyond their first, which sets the reset value of
``DEEP_LIMIT``. Of these about 48 have landed at a time (peak 56).

Table for other channel counts
------------------------------

The same arithmetic gives a class for each share of the slot rate. A depth-1
channel covers the gap at a frame boundary with its segment alone only if
(``trigger`` + 1) x 2\ *S* is at least 1,670 cycles, which fails below about
210 channels even with ``trigger`` 3. At 128 channels it also counts the
frame's last two reads, which its second page sends out together (below).
Channels with a larger share get depth 2 or more, and because
they hold their depth at all times while backlogged, the sum of the depths
must stay within 128 pages, and the sum of the depths beyond each channel's
first within ``DEEP_LIMIT``. At 64 channels no plain depth fits, and the row
keeps two pages of its depth for the reads behind short pages (below).

Each row below is a testbench run (``test=class_row_N``, host latency drawn
for each run between 400 and 800 cycles, 40-frame chains with a link record in
about one record of ten, every channel requested in turn every 2 cycles). Its
frames are long enough for the full-rate rule of the interface at that channel
count, counted by the shortest frame at 1,640 cycles. A run passes when the
12,032-cycle window after warm-up has no abort and no idle result beyond the
link allowance of 820 cycles a link record. The 512-channel row runs on a
512-channel build of the testbench, the others at 384 channels. The rows ran
at seeds 1 to 10 on the RTL of commit a408cca, and the rows for 4 to 256
channels again at seeds 1 to 5 on commit 38ca728, which adds the second page
of a depth-1 channel with trigger 3. The row for 128 channels ran on 38ca728
at seeds 1 to 20 and at fixed latencies of 400, 500, 600, 700, 750 and 800
cycles (seeds 1 to 10 each). The runs on 38ca728 used a copy of the testbench
whose depth and trigger checks allow the second page. The row for 64
channels ran on commit e3f24ee at seeds 1 to 24 on builds of 384 and 512
channels, and the other rows for 4 to 256 channels at seeds 1 to 5 on that
commit.

.. list-table::
   :header-rows: 1

   * - channels at the full rate
     - ``CLASS`` value (depth, chunk, trigger)
     - ``DEEP_LIMIT``
     - frames, bytes
     - runs passed
     - failing runs (idle / abort results)
     - peak pages
   * - 512
     - 0x0000_1001 (1, 32, 1)
     - 76
     - 64 to 1,518
     - 10 of 10
     - none
     - 117 to 128, with ``FREE_EMPTY`` counting
   * - 256
     - 0x0000_2001 (1, 32, 2)
     - 76
     - 64 to 1,518
     - 10 of 10; 9 of 10 at 512 channels
     - at 512 channels seed 1 (1 / 0, behind a link record on a depth-1
       channel)
     - 89 to 112
   * - 128
     - 0x0000_3001 (1, 32, 3)
     - 76
     - 64 to 1,518
     - 20 of 20, and 60 of 60 at fixed latencies
     - none
     - 16 to 72, and 15 to 78 at fixed latencies
   * - 64
     - 0x0000_3204 (4, 128, 3)
     - 96
     - 128 to 1,518
     - 24 of 24, and 24 of 24 at 512 channels
     - none
     - 124 to 128, with ``FREE_EMPTY`` up by 0 to 1,315
   * - 32
     - 0x0000_0204 (4, 128, 0)
     - 96
     - 256 to 1,518
     - 10 of 10; 90 of 90 at fixed latencies of 400 to 800 cycles on commit cb1048b
     - none
     - 112 to 120
   * - 16
     - 0x0000_0205 (5, 128, 0)
     - 76
     - 512 to 1,518
     - 10 of 10
     - none
     - 69 to 71
   * - 8
     - 0x0000_0210 (16, 128, 0)
     - 120
     - 1,024 to 1,518
     - 10 of 10
     - none
     - 104 to 116
   * - 4
     - 0x0000_0214 (20, 128, 0)
     - 76
     - 1,640 to 2,048
     - 10 of 10
     - none
     - 56 to 68

At 128 channels a channel takes a word every 256 cycles. A round trip of 850
cycles needs 3.3 words staged when a read goes out, and ``trigger`` 3 sends
each read with 3 words staged, which last up to 1,024 cycles. A read of one
16-byte unit holds only 2 words. With one page, the read after it goes out
once that page is copied, with 2 or 3 words staged (512 to 768 cycles). On
commit de13ee2 the row aborted there at 5 of seeds 1 to 10:

* With 32-byte chunks the one-unit shortening makes such a read in every
  frame with an odd number of units, and the last read behind it came late
  (seeds 1, 4 and 10, at 770 to 779 cycles, at word 4\ *k* + 2).
* A 4 KB cut makes one too. At seed 7 (646 cycles) a cut and a shortened
  read came in a row, and the last read landed 8 cycles before its word was
  requested.
* At seed 9 (651 cycles) the last read behind a one-unit read carried a link
  record, and the next frame started 1,024 cycles after the last word of the
  frame before, against 820.

A depth-1 channel with trigger 3 now takes a second page for the read that
reaches the frame's end, also when a 4 KB cut splits it, and for the read that
starts at a 4 KB boundary (specification, section Fetch). That read goes out
right behind the read before it, so a one-unit read and the read after it are
covered together by the 3 staged words and the 2 words of the short page,
1,280 cycles at least. At a frame's end the last two reads go out together
with at least 5 words between them. With the 3 staged words that is 8 words
(2,048 cycles) against two round trips (1,670 cycles), and behind a link
record three round trips (2,500 cycles) pass them by less than the allowance
of 820 cycles. The next frame's first fetch still waits for the last page to
be copied, so it goes with 3 or 4 words staged, as a read inside a frame does.
When the shortened read would end at a 4 KB boundary, the last read behind it
would be cut in two and need a third page, so such a read keeps its full chunk
and the last read holds one unit at the boundary. Without that rule the row
left one idle result at a frame start in 1 of 20 drawn and 1 of 60
fixed-latency runs.

With 32-byte chunks a page is copied at its landing unless the segment is
full, so the pool peaks far below 128 pages and no landing waits for one.
The second pages count in ``DEEP_PAGES``, and ``DEEP_LIMIT`` 76 bounds them.
They are kept to trigger 3, the setting of this row alone. With trigger 1 at
384 channels a one-unit page outlasts a round trip, and with the second page
on every depth-1 channel 65-byte frames ran the pool to 128 pages.

Other settings miss (seeds 1 to 10 on de13ee2 unless noted):

* 0x0000_3101 (64-byte chunks) passed 7 of 10, with aborts at 770 to 779
  cycles after 4 KB cuts and after full pages. Its pages stay staged until
  their second half has been read, so the pool peaks at 117 to 128 pages.
  With the second page, before the rules for a frame end across a 4 KB
  boundary, it passed 19 of 20, and seed 18 ran the pool dry (``FREE_EMPTY``
  up by 215) while landings waited for a page.
* 0x0000_3201 (128-byte chunks) passed 6 of 10, with a pool peak of 125 to
  128 pages.
* Depth 2 (0x0000_0002) needs 128 pages beyond each channel's first, one
  more than ``DEEP_LIMIT`` can hold. With ``DEEP_LIMIT`` 127 it passed 6 of
  10, each miss a link gap of 1,024 cycles while landings waited for free
  pages (``FREE_EMPTY`` up by 3,353 to 3,551).

At 32 channels a channel takes a word every 64 cycles, so a round trip needs
13.3 words staged or landed when a read goes out. With 128-byte chunks a page
holds 16 words, but a frame's last page and a page cut at a 4 KB boundary can
hold as few as 2. With depth 3, the next read goes out with two pages and the
segment left. When a frame ends in a short page and the next frame's first
read is cut short at a 4 KB boundary, those can hold as little as 8 words (512
cycles). The earlier setting 0x0000_0203 with ``DEEP_LIMIT`` 76 aborted at
word 2 or 6 of such frames at latencies of 700 to 800 cycles (6 of 90 runs on
commit cb1048b at seeds 1 to 10 and fixed latencies of 400 to 800 cycles).
Depth 4 leaves three pages, and at most two of them are short, because a
frame of 256 bytes or more crosses at most one 4 KB boundary and the read
after its cut is a full chunk. That is at least 16 words (1,024 cycles)
without the segment. ``DEEP_LIMIT`` 96 lets every channel reach depth 4, and
the 32 channels then hold at most 128 pages staged or in flight, which leaves
no page for a channel that stops being requested.

At 64 channels a channel takes a word every 128 cycles. A read must go out
with 6.6 words staged or landed ahead of it, and a frame's last read with 13
words (two round trips, 1,670 cycles) counting its own. A page of 128 bytes
holds 16 words, but a frame's last page can hold one word and a page cut at a
4 KB boundary two. Two short pages can come in a row, as a frame's last read
followed by the next frame's first read cut at a boundary, or as a cut
followed by the frame's last read. A third cannot follow, because a frame of
128 bytes or more crosses at most one boundary and the read after a cut is a
full chunk unless it is the frame's last.

The earlier settings missed for two reasons:

* Depth 2 (0x0000_0102 with ``DEEP_LIMIT`` 76) passed 4 of 10. The read
  behind a frame's one-unit last read went out only when the page before was
  freed, with little more than the segment ahead of it.
* Depth 3 with 64-byte chunks (0x0000_0103, ``DEEP_LIMIT`` 127) leaves the two
  short pages and the segment, at most 8 words (1,024 cycles), ahead of the
  read behind them. It also holds the pool at 128 pages, and landings waited
  for a page in about two thirds of the engine slots (``FREE_EMPTY`` up by
  3,736 to 4,079), which lengthened every round trip. On commit 398c39f it
  failed seed 20 of seeds 1 to 24 at both channel counts (7 idle results, a
  link gap of 1,024 cycles against 820). Chains steered to frames whose first
  read is cut at a 4 KB boundary behind a frame that ends in one or two units,
  as in ``test=class_row_32_cut``, failed 9 of 12 runs, each with an abort at
  word 2, the first word of the read after the cut.

A plain depth of 4 would hold 256 pages. With trigger 3, a channel of depth 3
or more keeps its last two pages for a read that starts at a 4 KB boundary,
and for a frame's first read while the tail page came from a read of at most
four beats (specification, section Fetch). At 0x0000_3204 every other read
goes out while the channel holds one page. That page is a full chunk of 16
words (2,048 cycles), or a frame's last page of five beats or more, at least 9
words, ahead of the next frame's first read. A read behind a shorter page
always starts at a boundary or is a first read that may take the kept pages.
The kept pages cover the rest:

* A frame's last read goes out with a full page and at least the segment's
  last row ahead of it, 16 + 2 + 1 = 19 words (2,432 cycles) with its own.
  When it has at most four beats, the next frame's first read finds two pages
  held and goes out as soon as the header is parsed. A longer last read lets
  the first read go out once the page before it is freed, with at least
  9 + 2 = 11 words (1,408 cycles) ahead.
* When that first read is cut at a 4 KB boundary, the read after it goes out
  right behind it, with three pages held.
* When a cut splits a frame's last reads, the last one starts at the boundary
  and goes out right behind the cut one, with at least 21 words (2,688
  cycles) ahead. The next frame's first read then finds three pages held.
* Behind a link record the next frame's first data comes three round trips
  (2,490 cycles) after the last read, at most 60 cycles after the frame's
  last word and well within the allowance of 820 cycles.

A frame of 128 bytes is one read of 8 beats, and its header is read alone, so
each such frame costs two round trips (1,640 cycles) against the 2,048 cycles
that its 16 words last, and every one of its reads is a frame's first. With the
kept pages open to every first read, frames of 128 bytes took four pages on
every channel, the pool stayed at 128 pages with ``FREE_EMPTY`` up by 2,300 to
3,300, and such frames gave idle results at 12 of 12 seeds. Behind a tail page
of five beats or more the first read therefore keeps to the plain limit.

Each channel holds two pages for its other reads, 64 beyond the first pages,
and the kept pages come and go with frame starts and cuts. ``DEEP_LIMIT`` 96
leaves 32 pages for them, and ``DEEP_PAGES`` read 66 to 76 at the end of the
runs. Short frames need more of them at once: with ``DEEP_LIMIT`` 76, frames of
128 to 144 bytes gave idle results at frame starts in 7 of 8 runs and frames of
128 to 256 bytes in 2 of 8. A staged page lasts up to 2,048 cycles, so the pool still peaks at 124 to
128 pages, and first beats wait for a page in most runs (``FREE_EMPTY`` up by 0
to 164 above 700 cycles of host latency, and by 629 to 1,315 below 500). The
words staged ahead of each channel then outlast the shorter round trip.

Copies of the testbench steer the chains to the cases above, with the row's
setting and seeds 1 to 12 each on 384 channels. Frames whose first read is cut
at a 4 KB boundary behind a frame that ends in one or two units, frames of 128
to 256 bytes, of 128 to 640 bytes, of 128 bytes alone and of 128 to 144 bytes
gave data on every request in every run, apart from idle results behind link
records within their allowance. As with the 32-channel row, the setting leaves
no page for a channel that stops being requested, and the 8-channel row needs
``DEEP_LIMIT`` 120 for the same reason.

The same shortage does not reach the other rows. A channel of depth *D* has
*D* - 1 other pages ahead of each read, at most two of them short, and at most
one short page besides its own at a frame's last read:

* At 32 channels (depth 4, a word every 64 cycles) a read has at least
  16 + 2 + 1 = 19 words ahead (1,216 cycles) against 850, and a frame's last
  read 16 + 16 + 2 + 2 + 1 = 37 words (2,368 cycles) against 1,670.
* At 16 channels (depth 5, 32 cycles) a read has 35 words (1,120 cycles), and
  a frame's last read 3 x 16 + 2 + 2 + 1 = 53 words (1,696 cycles). This is
  the thinnest margin in the table.
* At 8 and 4 channels (depth 16 and 20) 13 or more full pages remain ahead.
* A depth-1 channel (128, 256 and 512 channels) reads on the segment's level,
  not on the pages it holds. A read of *w* words that goes out with trigger
  *T* staged is followed by a read that lands within two round trips, and its
  first word is requested (*T* + *w* + 1) x 2\ *S* cycles after the first
  read went out. With *w* = 1 that is 2,048 cycles at 256 channels and 3,072
  at 512, against 1,700. At 128 channels it is 1,280, which is why that row
  takes the second page.

For the testbench we recommend:

.. list-table::
   :header-rows: 1

   * - run
     - class register
     - start
   * - ``test=workload`` (all channels)
     - ``CLASS0`` = 0x0000_1001, the reset value
     - one ``SETUP`` every 8 cycles or slower
   * - ``test=limit`` (4 channels)
     - ``CLASS0`` = 0x0000_0214, ``DEEP_LIMIT`` at its reset value
     - any

With the page taken at the fetch, ``FIGURE pages_peak`` was 128 in the
sustained workload and ``FREE_EMPTY`` kept counting. With the page taken at
landing the testbench sees a peak of 8 pages and no ``FREE_EMPTY`` in that
run.

Reference model
===============

``model/txbm_model.py`` is a transaction model written in plain Python. It
tracks records, pages, rows and slot words at cycle granularity wherever
timing matters, using the times in the table above. It contains the host
chains (frame, link and stop records), the engine with one AXI ID, in-order
return, header reads without a page, chunked fetches that stop at the frame
end and at 4 KB, and the page rule of the specification: a page taken when
the read lands, a landing that waits in order while no page is free, pages
beyond a channel's first reserved under ``DEEP_LIMIT``, 256 reads
outstanding, and header reads and first fetches held back while 160 of them
are outstanding. The last data read of a frame carries the next header when
the burst stays within 8 beats and its 4 KB, and a frame's first fetch is
not held by the fetch trigger. The earlier rules, a page taken from the free
list before the channel is picked, a header always read alone and a trigger
that also holds first fetches, are kept as options for comparison. It also has the 128 pages of 128 bytes, the refill with one copy in
flight per channel and a round-robin pick, the two-row segments, the slot
reader with data, idle, underrun, abort and drop to the next frame-start
page, and the framer. Each response is checked against the frame data, so a
stale, repeated or missing word stops the run. A 512-channel run of 50,000
cycles takes under a second.

The model counts ``FREE_EMPTY`` once for each engine slot, every second
cycle, in which a landing waits for a page (with the earlier rule, in which
the free list is empty while some channel is ready for a data fetch). The RTL
counts the same way, so the figures compare.

It leaves out:

* the two-level pick (it uses one round-robin over all channels)
* the bank phase of the frame buffer, which adds at most one cycle to a copy
* the completion stream, which it takes as always ready
* resets, read errors, ``KICK`` and ``STOP``
* the engine's operation rate: a fetch in the model costs one engine slot,
  while the RTL spends a context-pipeline slot on each landing as well, and
  refill copies share that pipeline
* the RTL's rule that open frames go first on every second pick (the model
  picks round-robin over all ready channels unless ``--open-frames-first``)
* the rules for short reads: the one-unit shortening and the second page of a
  depth-1 channel, and the two pages that a deeper channel with trigger 3
  keeps

No model has the engine's sweep, which promotes every channel waiting for a
frame start's read or a drop fetch past the start and drop limits into two
FIFO entries that picks leave free, or the 96-entry completion record queue
with the owed flag that keeps a channel's ``FRAME_DONE`` when the queue is
full.

Commands, run from the repository root:

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``model/txbm_model.py rule --channels 52 --shortest-length 64``
     - the full-rate rule for equal channels
   * - ``model/txbm_model.py sustained``
     - 384 channels, frames of 64 to 1,518 bytes, ``CLASS0`` = 0x0000_1001
   * - ``model/txbm_model.py four``
     - 4 channels of 1,518-byte frames, one slot in four each
   * - ``model/txbm_model.py equal --channels N --depth D --chunk C --trigger T``
     - one row of the class table
   * - ``model/txbm_model.py short``, ``txbm_model.py stalled``
     - review cases C1 and C2 below
   * - ``model/txbm_model.py check``
     - the checks of ``make model``

Every run takes ``--spacing`` (cycles between channel starts, 8 by default),
``--ring`` (bytes of each host ring, closed by a link record), ``--latency``,
``--seed``, ``--open-frames-first``, ``--page-at-fetch`` (the earlier page
rule), ``--header-alone``, ``--trigger-first``, ``--max-outstanding`` (256),
``--start-limit`` (160) and ``--deep-page-limit`` (76). The runs ``sustained``, ``short`` and ``stalled``
also take ``--channels`` (384). Each run prints ``FIGURE`` lines for a window
that starts after 10,000 cycles. The earlier rule as built before is
``--page-at-fetch --deep-page-limit 0 --max-outstanding 160 --start-limit 0
--open-frames-first``.

Full-rate rule
--------------

The rule of the interface, section Full rate, counts each backlogged
channel as the smaller of 1 byte a cycle and the shortest frame's length
over 820 cycles, or 1,640 when its next header is read alone, and asks at
least 8 bytes times the channel's requests a cycle. For equal channels that
share the slots evenly this is a sum of at least 4 bytes a cycle, which
``txbm_model.py rule`` computes (``--header-alone`` for the second case),
and the checks confirm these cases:

* 4 channels of 1,518-byte frames give 4.0 bytes a cycle, and 3.70 when every
  header is read alone. Frames of 1,640 bytes give 4.0 in either case.
* 50 channels of 64-byte frames give 3.90 bytes a cycle, and 52 are needed,
  or 103 when every header is read alone.
* The sustained workload, whose shortest frame is 64 bytes, gives
  512 x 0.039 = 20 bytes a cycle even with every header read alone.

Throughput runs
---------------

With the page taken at landing and 384 channels unless the run says
otherwise:

.. list-table::
   :header-rows: 1

   * - run
     - slot words
     - idle
     - underruns
     - pages mean / peak
     - ``FREE_EMPTY``
     - page lifetime mean
   * - ``sustained``
     - 20,000
     - 0
     - 0
     - 19.7 / 128
     - 108
     - 156
   * - ``sustained`` with the earlier rule
     - 19,236
     - 762
     - 2
     - 120.8 / 128
     - 9,059
     - 883
   * - ``sustained --trigger 0``
     - 802
     - 19,003
     - 195
     - 43.3 / 128
     - 10
     - 223
   * - ``sustained --spacing 1``
     - 19,996
     - 4
     - 0
     - 27.9 / 128
     - 345
     - 221
   * - ``sustained --channels 512``
     - 20,000
     - 0
     - 0
     - 32.4 / 128
     - 105
     - 256
   * - ``four``
     - 20,000
     - 0
     - 0
     - 48.2 / 56
     - 0
     - 1,478

The page lifetime runs from landing to the last copy with the page taken at
landing, and from the fetch with the earlier rule. The pool peaks at 128 for
short bursts at frame starts, where many reads land together, while the mean
stays near 20. With the earlier rule, 512 channels gave full rate with 119.8
pages and the start-up at ``--spacing 1`` collapsed into 571 underruns
unless open frames went first.

Each run covers 40,000 cycles, which is 20,000 requests. In that window a
channel of the sustained workload sends only about 300 bytes, so the
window holds about 200 frame ends in all, and the run mainly tests the page
budget. With 16 KB rings and 150,000 cycles it stays clean. The sustained
workload at 80,000 cycles with seeds 2 to 4 gave full rate twice and one
idle slot in 35,000 requests once. That idle fell at a frame boundary, where
the last chunk of a frame held one word and the first fetch of the next
frame came 594 cycles after its header had returned. With 700 cycles of
host latency the run is clean and uses 116 pages.

With the page taken at the fetch, the peak of reads outstanding on AXI in the
512-channel sustained window was 134, and with the bridge limited to 128 the
model gave 673 idle slots. With the page taken at landing a read in transit
costs no page, so the reads outstanding are bounded only by the engine's
FIFO. The sustained workload at 384 channels peaks at 186 of the 256.

Review cases C1 and C2
----------------------

The design review, section Second review, left two cases open that the
reference model settled. The figures below are for 384 channels, the built
size.

C1. Backlogged channels of 65-byte frames, 32-byte chunks, host latency 800.
A frame takes a header read and three fetches (32, 32 and 16 bytes), each
with its own page, for nine slot words. At the full rate that is
0.167 pages a cycle, and with at least 850 cycles of lifetime from the fetch,
142 pages. With the page taken at the fetch the model gives 4,597 idle slots
and 75 underruns in 20,000 requests, with the free list empty in 6,218 engine
slots. No class setting helps, because any page held from the fetch lives at
least 809 cycles, and the 32-byte chunk is already the shortest.

With the page taken at landing and each header read alone, a page lives 107
cycles on average and the pool holds 16 pages, so pages no longer limit the
run. The reads in transit do instead: four reads per nine words are 0.22
reads a cycle, or 182 outstanding on average. With the start limit counted on
every read the model gave 1,565 idle slots and no underrun in its window, and
with the limit counted on frame starts alone (``--header-alone
--trigger-first``) it gives 712. With unlimited reads outstanding and 40,000
cycles of warm-up it reaches the full rate, with up to 341 reads
outstanding.

The design now has the last data read of a frame carry the next header, and
the trigger no longer holds a frame's first fetch. That is three reads per
frame, 0.17 reads a cycle or 142 outstanding on average, and the header
arrives with the frame's last data. The model gives 1 idle slot (seed 1; 3 and
1 with seeds 2 and 3) and no underrun, with up to 234 reads outstanding, 34.3
pages on average and short spells at 128 pages, where 380 to 505 engine slots
see a landing wait. The first fetch now often lands while the previous
frame's last row is still in the segment, which doubles the mean lifetime to
210 cycles. The header carried by the last read is what removes the idle
slots in the model: with it alone 1 remains, without it 712 or more. In the
testbench the engine's operation rate matters as well (section Reference
model, which the model leaves out).

Taking the page at landing has costs that the design had to cover:

* A read that lands while the free list is empty stalls the R channel, and
  with one AXI ID this stalls every channel. The staging model checks that
  the stall always resolves, as long as the channels holding pages are
  requested.
* Depth counts reads in flight as well as pages.
* A channel that stops getting slots holds its landed pages, and a full pool
  would stall the R channel for every channel. The limit below bounds this.

C2. Four backlogged channels of depth 32 (``CLASS1`` = 0x0000_0220) among 380
channels of class 0, all four dropped from the framer's calendar after
10,000 cycles. With no limit the four channels keep fetching up to their
depth and the others get 1,592 words in 20,000 requests, with 373
underruns, under either page rule. With the limit of the specification
(``DEEP_LIMIT`` 76, pages beyond a channel's first counted from the fetch) the
four channels keep at most 80 pages, and the others run at the full rate on
the remaining 48 (20,000 words, 93 pages in use on average, 2,043 engine
slots in which a landing waited). The four-channel workload at the
per-channel limit needs 4 x 19 = 76 pages beyond the first, which is why the
limit resets to 76. A workload of deeper channels raises it and accepts fewer
channels left out of the calendar, or the host stops those channels with
``STOP``.

Start-up of the sustained workload
----------------------------------

With all 512 channels started within 512 cycles (``--spacing 1``, which is
the doorbell rate), every channel wants its first page at once. The
round-robin engine then serves a continuing fetch, whose channel will run
dry within 1,198 cycles, no sooner than a first fetch of a frame, which only
costs idle slots. Some channels run dry. A dropping channel has an empty
segment, so it fetches the rest of its aborted frame as fast as pages come
back, one page per 850 cycles with no consumer. That is five times the page
demand of a channel that is sending, and more channels run dry. The run
ends with 571 underruns and most channels dropping, and a depth-1 channel
needs up to 40,000 cycles to fetch away a 1,518-byte frame.

Two remedies work in the model:

* The engine's pick takes channels whose frame has started before first
  fetches of a frame and before header reads (``--open-frames-first``,
  93 idle slots and 3 underruns in the window, the underruns before cycle
  14,000).
* The host starts one channel every 8 cycles or slower. With 4 cycles it
  still fails (535 underruns).

This was with the page taken at the fetch. With the page taken at landing
the same collapse runs through the reads outstanding instead of the pages:
dropping channels and new frames fill the FIFO, and continuing frames wait
behind them. The RTL takes both remedies in the form of the specification's
pick rules: open frames go first on every second pick, header reads and
first fetches stop at 254 reads outstanding less a reserve of up to 30 for
continuing frames (224 with the full reserve), and dropping channels
stop at 160 reads outstanding. The model's ``--start-limit`` is the limit on
frame starts, and its default stays at 160. The testbench starts channels 8 cycles
apart.

Staging model
=============

``model/txbm_staging.m`` models the staging protocol as messages. Each
message is a rule, and a message that arrives in a state that does not
expect it (a header for a channel not waiting for one, data for a read not
outstanding, a read from before a core reset) is an error.

Its size is the smallest at which requests collide: 2 channels and 2 pages,
depth 2 with ``DEEP_LIMIT`` 1, pages of 2 rows, and a two-row segment. Each chain holds a 3-row
frame (two pages), a 1-row frame, and a stop record that the host turns
into a link back to the start and announces with ``KICK``. The AXI path is a
two-entry request FIFO, the read being handed over, and the reads accepted by
the slave, answered in order. The slave reads a header when it accepts the
read, so a ``KICK`` can meet a stale stop record. One fault is allowed per
run: a fabric reset, a core reset or an error response on a data read, at
any point.

The rules are: ``SETUP``, append and ``KICK``, header read, data fetch,
request hand-over and acceptance, response (with or without error), lost
read, row copy, lost page, slot request, fabric reset and core reset. They
follow the specification, sections Page rule, Aborts and dropping and Reset
of one domain. A data read carries its frame, rows and frame marks, and takes
a page when it lands. The response rule is disabled while no page is free, so
a landing waits in order, with every read behind it. A fetch of a channel
that holds a page or a read is allowed only while the pages beyond each
channel's first stay within ``DEEP_LIMIT``. A fabric reset settles lost
header reads at once and queues the lost data reads, and the lost read rule
gives each of them a page in order, with no fetch until the queue is empty.
A lost page is marked and stays in its chain, and the refill writes an abort-marker row for
it or, when it is the first page of its frame, skips the frame silently. The
reader owns the drop flag and the refill owns a second flag for frames with
lost data. Both end at the next frame-start page.

The last read of the 3-row frame carries the next header, as the design's
last data read does. The channel then waits for a header from the issue of
that read, the response lands the data and then parses the header, and a
fabric reset settles its header at once and queues its data as a lost read.
The 1-row frame stands for a read whose burst would be too long, and its
header is read alone. The model leaves out beats, so a read that loses only
its header beat (which the RTL treats as a read lost as a whole) and an error
on a header beat are not modelled. With the carried header the staging model
reaches 3,363,648 states in 116 s on two threads, against 5,675,332 before,
with every header read alone.

The checks:

* Ownership. Every page is exactly once in the free list or in one chain,
  each channel's pages and reads in flight match its depth count, the pages
  beyond each channel's first stay within the limit, and freeing a free page
  is an error. Only the refill's rules free pages.
* Data. A scoreboard per channel accepts a frame's rows in order, one abort
  only inside a frame whose first row was sent, and frames skipped only when
  their first data was lost. The frame length is checked at ``eop``.
* Order. ``FRAME_DONE`` comes in frame order per channel, with the lost bit
  exactly for frames that lost a read.
* Deadlock. Rumur's check for states whose rules all stutter, and a liveness
  property that every channel can start a frame again from any state.
* Covers that must be reached. An underrun, a staged abort marker, a lost
  first page, a ``KICK`` during a header read, beats drained after a core
  reset, an empty free list, a landing that waits for a page, a lost read
  that waits for a page, a data read that carries the next header and a
  carried header that is lost.
* An invariant that no frame-start row ever meets an open frame at the
  reader. The reader's rule for that case (abort without consuming the row)
  is kept as a guard, but the model never needs it.

The review cases C4 (abort at the lost data rather than by a flag) and C5
(``FRAME_DONE`` with the lost bit for a frame whose last read is lost) are
part of this model, and it finds no fault in them.

What we decided while writing it:

* The model posts ``FRAME_DONE`` without the lost bit after a data read with
  an error response, because its beats did arrive. The interface took the
  other reading and sets the bit for every frame that a read error or a lost
  read aborted or skipped, so this point of the model differs from the
  design.
* A fabric reset also resets the AXI slave, so no beat of an old read
  arrives afterwards. With one ID an old beat cannot be told from a new one,
  so the interface makes ``rst_fabric_n`` the AXI port's ARESETn.
* Requests still in the core-to-fabric FIFO count as lost in a fabric reset,
  and in a core reset they are flushed. Only the request being handed over
  is completed and drained.
* A frame that lost its first page is skipped even when its first page is
  behind a drop, and a lost page inside a dropped frame gets no marker, so a
  frame never gets two aborts.

The two channels may hold three pages between them under the limit, one
more than the pool, so a landing can find the pool empty. The liveness
property then shows that the wait always ends, because the pages ahead of it
belong to channels that a slot request can drain. With 3 pages the limit
alone kept a page free for every landing, the two waiting covers were never
reached. Raising the limit to 2 reached them but took 266 seconds with four
threads and over 300 with three, mostly in the liveness proof. The model cannot express a channel that is never
requested again, which is the case the limit and ``STOP`` are for.

It leaves out: the fetch trigger, which only delays fetches; the completion
stream, which is always ready; error responses on header reads, which park
the channel until the host kicks it again; partial landing of a burst (a
read lands whole or is lost whole); two faults in one run; chains of more
than two frames; and ``STOP``.

Pipeline model
==============

``model/txbm_pipeline.m`` models the status, refill and context pipelines
cycle by cycle. One rule is one core cycle. Its inputs are a slot request
(for no channel or one, never in two consecutive cycles), an engine
operation (none, a landing for either channel or, in the ``STOP`` run,
``SETUP`` for channel 0), the bank phase, which can hold the copy in F1 for
a cycle when ``BANK_HOLDS`` is 1, whether a data word sets urgent, and, in
the ``STOP`` run, one ``STOP`` of channel 0. In the marker run a landing of
channel 1 may also have lost its second half. Everything else follows from
the state:

.. list-table::
   :header-rows: 1

   * - pipeline
     - stages and tables
   * - slot
     - request register (*n*), status read into the stage register (*n*\ +1),
       decision with forwarding and write-back of the reader's own fields
       (*n*\ +2), segment macro read and data check (*n*\ +3)
   * - refill
     - pick into the request register, urgent channels first and under the
       credits, an urgent pick in place of a waiting plain request, context
       accept (C0) with landings yielding to urgent copies, context read
       with the channel's write row and flags (C1), decision with context
       write-back and page release (C2), copy queue in age order, F1 with
       its one-cycle spacing and bank hold, segment write (F3, waits while
       the slot read holds the macro), row-valid commit (F4)
   * - context
     - one context word (head, tail) per channel, empty flags in flops, page
       links, free list. A request whose channel is in C1 or C2 waits, and a
       copy has priority over a landing or ``SETUP``.
   * - tables
     - status entry per channel (two rows of valid, ``sop``, ``eop`` and
       abort mark, read pointer, open, drop), segment rows, context store,
       page table, and per channel the busy, single, urgent and stopped
       flags of the refill and the count of rows that copies in flight will
       stage

Both channels lie in one segment pair, so their rows share macros. Every
frame is one page of two halves, and a page lands as soon as its landing
leaves C2. C2 stands for S3 and S4 of the context pipeline, and the copy
stages after it are the RTL's with F2 folded into the spacing of F1. The
stall and bypass rules are the plan's:

* forwarding into the decision of refill sets committed at the end of
  *n*\ +1 (a register) and at the end of *n*\ +2 (the same cycle), for one
  row or for both rows of a double copy
* a row set is discarded while the channel drops, including a drop decided
  in the same cycle, and a frame-start row ends the drop
* the slot read wins the segment macro, and a copy or an abort marker in F3
  waits for it
* a context request waits while its channel is in the pipeline

Rows held and two copies
------------------------

The refill keeps busy, single and urgent per channel as the specification's
table gives them (section Rows held). Busy is set at admission and cleared
in F4 unless another operation of the channel is in C1, C2, the queue, F1 or
F3. Single is set in C2 by an operation that holds one row when no other
copy of the channel is past C2, and in F4 when the copy left behind holds one
row. Admission clears single and wins over an F4 of the same cycle.

An operation holds one row when it copies a single half that is not the
last half of its frame and C1 saw the channel neither dropping nor stopped.
A double copy, the last half, an abort marker and a release without a copy
hold both rows. A channel is eligible for a first copy when its head page
has work, it is not busy and its segment has a free row, and for a second
copy when it is single and urgent and its segment is empty. The channel in
the request register is not eligible for a pick. C1 takes the reader's
write row, and the other row when a copy of the channel is in the queue or
F1 to F4. It also decides a double copy: the segment is empty, no other
copy is in flight, the page's first half is next and neither half is lost.

Urgent copies
-------------

In the RTL a data word sets urgent when the reader sent the channel's
previous word 2 to 8 cycles before it. The model's cycles are not the
RTL's, because its context pipeline has three places where the RTL has four
and F2 is folded into F1, so the model takes the window as an input. Every
data word of a channel that is neither dropping nor stopped, with no drop,
``STOP`` or committed abort marker of the channel in the same cycle, may or
may not set urgent. The RTL's rule is one choice of that input, so what the
model proves holds for it, whether or not the channel has a copy in flight.
An underrun, an abort marker committed in F4 and ``STOP`` clear the flag and
win over a set. Admission clears it unless a word sets it in that cycle.

We first modelled the window exactly, with the age of each channel's last
word in the state. The ``pipeline`` run then passed 300 seconds at 12.9
million states without finishing, and so did the same run with channel 0
at depth 1 (13.7 million states).

The pick loads the request register when it is free or admitted in that
cycle. While any eligible channel is urgent it picks round-robin among those
only, while fewer than ``URGENT_CREDITS`` are taken, and an urgent pick also
replaces a plain request that is not admitted in that cycle. Otherwise it
picks round-robin among all eligible channels while fewer than
``PLAIN_CREDITS`` are taken. A request is urgent when its own channel is.
The credits count the request register, C1, C2 and the copy queue at the
start of the cycle.

A copy leaving C2 goes straight into F1 when F1 is free and the queue
empty, and an urgent copy also when no urgent copy and no copy of its
channel is queued and F1 holds a plain copy of the other channel, which
goes back to the head of the queue. Otherwise it joins the queue, and an
urgent copy marks the queued copies of its channel urgent. F1 takes the
oldest urgent entry, else the oldest. The model has no frame ends, which
the RTL takes ahead of other urgent copies, so it checks only the order of
urgent and plain copies.

A landing or ``SETUP`` yields to an eligible urgent copy, including one in
the request register. In its first cycle it yields to such a copy of either
channel, which stands for the copy's group, and after that to one of its
own channel. The model takes both from the flags at the start of the cycle,
where the RTL registers them a cycle earlier. The yield lengthens the waits
of landings (section Checks below).

The model's context pipeline has three places for refill operations
(request register, C1 and C2) against the RTL's four (request register, S1
to S3). It scales the credits to 2 and 3 and the queue to 3 entries, one
more than plain picks can fill. Before the bank hold was added, the model
reached the same 6,324,016 states with 3 and 4 credits and 4 entries, so the
credits never hold back a pick at this size.

Abort markers and the fetch level
---------------------------------

A page of channel 1 may land with its second half lost. Its first half is
copied as usual, and the copy of the second half becomes an abort marker,
which holds both rows, writes no data, waits in F3 for the slot read of its
row's macro and is discarded like any other row of a dropping channel. When
it is committed it stages a row with the abort mark, starts the drop and
clears urgent. The reader answers abort at the marker, consumes it and
closes the frame.

A depth-1 channel fetches only when its staged rows and the rows that
copies in flight will stage are at most ``FETCH_LEVEL`` (1). The refill
keeps that count per channel: a single copy and a marker add one row, a
double copy two and a release nothing, from C2 to F4. Every frame of the
model is one page, so every fetch is a frame's first fetch, and one row
stands for trigger 1 plus the word that a first fetch may add.

``STOP`` and ``SETUP`` are as before:

* ``STOP`` clears the channel's rows at the end of its cycle, after every
  other write. A status read in the same cycle merges the clear, and a
  decision in the same cycle sees it. It sets the stopped flag and clears
  urgent.
* C1 reads the stopped flag, and C2 then releases the head page of a stopped
  channel without a copy. A flag set after C1 lets the copy go on.
* F3 samples the stopped flag together with a ``STOP`` of the same cycle, and
  F4 commits no row of a copy that saw it. A frame-start row still ends the
  channel's drop.
* ``SETUP`` goes through the context pipeline like a landing. C1 reads the
  page count, the row-valid bits and the busy flag, and C2 clears the
  stopped flag when the channel holds no page, has no row staged and has no
  copy in flight (finding M6).

Checks
------

* No row lost. The valid bits of each channel match a count of rows set and
  not yet consumed.
* No stale row. The row read at *n*\ +3 must be the next row of the frame, a
  consumed row is undefined afterwards so that reading it again is an error,
  and neither a segment write nor a row set may land on a staged row. After
  a ``STOP`` no row fetched before it may be committed or sent. An idle
  result comes only between frames and an abort only inside one, so a second
  abort for one frame is an error.
* Order. A row is never staged behind an empty next row.
* Context. Head, tail, links and the empty flag match the chain of pages.
* Ownership. Every page is in the free list, in a landing, in one chain, or
  released by a copy that has not left F1.
* Copies in flight. At most two operations of a channel are past admission,
  busy is set while any is, and single only while exactly one is.
* Urgent. A dropping or stopped channel is never urgent, and a request
  whose channel has a copy in flight, which is a second copy, is urgent. A
  copy is requested as urgent when a word of its channel that set the flag
  was sent while an earlier copy of the channel was in flight, counted from
  the copies in the pipeline and from the cycle of their admission, and no
  admission, drop or ``STOP`` of the channel has come since. The plan's loop
  bound rests on this (section Per-channel limit), because a channel at the
  limit is sent such a word while each of its copies is in flight. A word
  now sets urgent with no copy in flight as well, so the drop and ``STOP``
  conditions of the set are all that keeps a dropping channel from a second
  copy.
* Fetch level. When a depth-1 channel fetches, its staged rows and the rows
  of its copies in flight, counted from the copies themselves, are at most
  ``FETCH_LEVEL``.
* Deadlock. A channel that is eligible for a copy is picked in less than 6
  cycles, and a landing or ``SETUP`` is accepted by the context pipeline in
  less than 10. Rumur's own check cannot see a stall here, because the cycle
  rule is always enabled. The pick's bound was 4 before urgent picks and
  credits, and we did not look for the smallest one that passes now. The
  landing's bound of 10 is the smallest that passes, and 9 fails after 24
  cycles.
* Covers. Both forwarding paths used, a segment write waiting for the slot
  read, a copy and a landing waiting in the context pipeline, a row
  discarded while dropping, a drop ended by a frame-start row, an empty free
  list, a copy waiting in F1, a committed double copy, a second copy
  admitted behind the first, an urgent pick, an urgent pick that replaces a
  plain request, a landing that yields to an urgent copy, an urgent copy in
  the queue and one that sends a plain copy back from F1. The marker run
  must reach a staged marker and a marker waiting for the slot read, and
  the ``STOP`` run a ``STOP`` with a copy in flight, a page released without
  a copy, a ``SETUP`` held back by a copy in flight and a ``SETUP`` accepted
  after the ``STOP``.

Runs and cuts
-------------

``make model`` runs the model three times, none of them with the bank
hold:

.. list-table::
   :header-rows: 1

   * - run
     - pages
     - depths (channel 0, 1)
     - lost halves
     - ``STOP``
   * - ``pipeline``
     - 3
     - 2, 1
     - no
     - no
   * - ``pipeline_marker``
     - 2
     - 1, 1
     - channel 1
     - no
   * - ``pipeline_stop``
     - 2
     - 1, 1
     - no
     - one, with ``SETUP`` in any cycle while stopped

The bank phase can hold F1 for one cycle while a copy leaves C2 behind it,
which is the one case in which the hold lets the queue take an entry.
With the urgency input the ``pipeline`` run with that hold passed 300
seconds at 8.5 million states without finishing, so ``BANK_HOLDS`` is now 0
in every run. The queue then stays empty, and the covers of an urgent copy
in the queue and of an urgent copy that sends a plain copy back from F1
are not reached. Before the urgency input, with holds in every cycle the
``pipeline`` run took 291 seconds (11,500,240 states), and the restricted
hold took 259 seconds (9,482,224 states). With channel 0 at depth 2 and 3 pages
the marker run passed 300 seconds without finishing, even with lost halves
on channel 1 alone. At depth 1 with lost halves on both channels it took
235 seconds (11,566,976 states), so we kept them on channel 1. The ``STOP``
run with channel 1 at depth 2 and 3 pages also passed 300 seconds, and with
both channels at depth 1 it still finds M6. As before, channel 0 lands
nothing after its ``STOP``, so the run ends with the restart.

The model leaves out:

* the pick's four stages and its group summaries, including the rule that
  closes a group to urgent grants while two of its grants are on the way.
  Its effect on the copy loop is counted in the specification (section
  Per-channel limit).
* the window of eight cycles in which a word sets urgent, which is an input
  (section Urgent copies above)
* the merged landing, so no landing copies its page, and neither the
  landing's credit limit of three nor the rule that such a landing keeps
  urgent is modelled
* F2 as a stage, the bank phase, the frame-buffer writer and the AXI side
* frames longer than a page, skipped frames (a frame whose first half is
  lost) and the release of a dropping channel's page without a copy, whose
  rows the model copies and discards at the commit
* the engine's ``STOP`` command operation, so ``SETUP`` can follow the
  ``STOP`` sooner than in the RTL
* more channels, and with them a copy queue deeper than one entry
  (finding M7)
* the loop bound of the specification (section Per-channel limit) and the
  admission wait *W* in it. The model's copy loop lacks the pick's stages,
  F2 and posted writes, so a bound shown on it would say nothing about the
  19 cycles, and its framer may request a channel in any slot, where
  underruns are legal. No idle or underrun property is stated.

Two channels sit in different context banks, so a C1 read and a C2 write to
one single-port bank in the same cycle cannot occur in the model. With 512
channels they can (for example channels 0 and 2). The RTL posts a
write-back that meets a read of its bank and holds back the channel's engine
operations until the posted write is done, while a refill operation of the
channel is admitted and takes the word from the post register (core units,
section Context pipeline). Neither reorders the operations of one channel,
which is what the model checks, so the model is not changed for them.

What we decided where the plan is silent
----------------------------------------

Each point below is a candidate for the plan's text.

* Every slot request reads the segment macro of its channel's next row in
  *n*\ +3, whatever its result, so an idle or abort result also makes a
  copy in F3 wait. The plan says that the slot read wins the macro but not
  which results read it.
* The commit checks the drop (section Forwarding and row-valid timing),
  while section Rows held says that F3 samples it. The model checks at the
  commit, including a drop decided in the same cycle. The plan should name
  one place, and with it say whether a frame-start row committed in F4
  counts for a copy sampled in F3 in the same cycle.
* An abort marker starts the drop when it is committed, is discarded like
  any other row that is not a frame start while the channel drops, and is
  consumed by the reader with the abort result.
* A first copy needs a free segment row even while the channel drops. The
  first cut let a dropping channel copy into a full segment, as the earlier
  model did, and a marker that started the drop with two rows staged then
  had the next frame's first row written over a staged row.
* A drop or ``STOP`` wins over a set of urgent in the same cycle, and a set
  wins over the clear at admission. The RTL does the same.
* The second copy takes the other row while the first copy is in F4 as well,
  because C1 reads the status before that cycle's commit.
* A double copy is decided from the segment and the copies in flight as C1
  saw them, and is never a second copy.
* The credits are counted at the start of the cycle, before the copy in C2
  leaves for F1.

Findings
========

The models found one gap in the plan (M1), one redundancy (M2) and one
fault of the RTL (M6), and writing the pipeline model showed the context
bank rule above. With two copies in flight and urgent copies the pipeline
model found no fault of the new rules that it reaches, and none with the
urgency and admission rules of section Per-channel limit. It cannot reach
the copy queue's rules (M7), it does not need two of the rules (M8, M9), and
the plan gives two places for the drop check (M9). The models also
reproduce the failures that the plan's decisions prevent. Each run of ``make model`` repeats them as mutants, which are
copies of a model with one decision undone that must fail with the stated
error. Each trace below is what the testbench should reproduce.

M1: segment write register overrun
----------------------------------

Found by the pipeline model with only the plan's stalls (mutant
``pipeline_copies_back_to_back``). Trace:

#. A fetch for channel 1 is in C1 when the refill picks channel 1, so the
   copy waits a cycle in C0.
#. It enters C1 one cycle later, and the next pick, channel 0, enters C1 in
   the cycle after that. The two copies are now one cycle apart instead of
   two.
#. A slot request for channel 0, sampled two cycles earlier, reads
   segment row 0 in the cycle in which channel 1's copy wants to write its
   row 0. This is the same macro, so the write waits.
#. In that cycle channel 0's copy leaves F1 for the segment write register,
   which is still full.

The plan allows a write to wait one cycle but does not say what happens to
the copy behind it. The first model made C0 accept a copy only if none
entered C1 in the cycle before. The RTL keeps the copies two cycles apart
at F1 instead, where a copy waits while the one before it is in F2, and the
model now does the same. The mutant lets copies leave F1 in consecutive
cycles. For the
testbench, channels 0 and 1 (one segment pair) run at one slot in four each,
with two more channels filling the calendar, and with ``CLASS`` depth 2 and
32-byte chunks so that fetches and copies of a channel meet in the context
pipeline. The run is repeated with the calendar started on an odd and on an
even cycle. An assertion in ``txbm_refill`` that the write
register is never loaded while full makes the case visible.

M2: forwarding at *n*\ +2 and the same-cycle discard
----------------------------------------------------

This is the design review's case C3. Either protection alone is enough. The
model passes without the same-cycle discard (9,482,224 states, exactly the
states of ``pipeline``, so the discard is never used) and without forwarding
at *n*\ +2 (9,214,296 states). Without both (``pipeline_no_forward_n2_no_same_cycle_discard``) it
serves a stale row:

#. Channel 0 has sent row 0 of a frame, and row 1 is written to the segment
   in cycle *n*\ +1 of a request sampled in cycle *n*.
#. Its row-valid set falls at the end of *n*\ +2. The decision does not see
   it and answers abort, and the channel drops.
#. The set is not discarded, so row 1 stays valid in a channel that is
   between frames, and the next request returns it as data.

With forwarding at *n*\ +2, the decision never drops in the cycle of a set
for its own channel, so the same-cycle discard is never used. The
forwarding is a same-cycle path from the refill into the status loop, the
tightest timing of the slot path. The specification may drop it if timing
requires and keep the discard. A row landing in the decision cycle then
gives an abort, which the interface allows. This case is the testbench run
``test=landing``, with the set moved to *n*\ +1 and to *n*\ +2.

M3: forwarding at *n*\ +1 is required
-------------------------------------

Without it (``pipeline_no_forward_from_n1``) the same trace
with the set at the end of *n*\ +1 leaves a valid row behind an abort, and
the next request reads it as stale data. The plan's forwarding prevents
this.

M4: R1 and the context wait
---------------------------

A reader that writes back the whole status entry from its stage register
(``pipeline_whole_entry_written_back``) loses a row set at the end of
*n*\ +1. This is the failing case of the design review, finding R1. Without the context wait
(``pipeline_context_no_wait``) a fetch and a copy for one channel overlap
in the context pipeline, and the copy writes back the tail that it read
before the fetch appended a page, so the page drops out of the chain. The
testbench reaches this with a depth-2 channel whose fetch and copy coincide,
as in M1, and checks ``PAGES`` at the end of the run.

M5: staging protocol
--------------------

The staging model found no fault in the protocol as decided. Its mutants
give these traces for the testbench:

.. list-table::
   :header-rows: 1

   * - mutant
     - error
     - testbench trace
   * - the engine frees the pages of an underrun frame
     - a page with two owners
     - ``test=underrun``: a channel underruns with one page landed
       and one in flight, and ``PAGES`` returns to 0 at the end
   * - the drain after a core reset omits the request being handed over
     - a beat from before the reset lands
     - ``test=core_reset``: the slave holds ``axi_arready`` low on a request
       while the core reset is asserted, and the first frame after
       ``SETUP`` carries its own bytes
   * - the engine keeps fetching a frame after a lost read
     - ``FRAME_DONE`` out of frame order
     - ``test=fabric_reset``: a fabric reset while two data reads of one
       frame are outstanding, one ``FRAME_DONE`` with the lost bit for that
       frame, and no further read in it
   * - a ``KICK`` during a header read is forgotten
     - deadlock
     - ``test=registers``: the slave returns the old stop record after the
       host has rewritten it and sent ``KICK``, and the engine reads the
       header again

M6: ``SETUP`` with a copy of the stopped chain in flight
--------------------------------------------------------

Found by the ``STOP`` run (mutant ``pipeline_setup_during_copy``, which has
the rule of the present RTL). ``SETUP`` is accepted once the channel holds no
page and has no row staged. A page is released, and the page count drops,
at the decision of its last row, but the copy of that row can still wait in
the copy queue, F1 and F3. An accepted ``SETUP`` clears the stopped flag
before F3 samples it, so the row of the stopped chain is committed. The
shortest trace has 24 cycles:

#. Each channel lands a one-page frame, and the refill copies row 0 of both.
   A slot request takes channel 0's row 0 in cycle 15, so its frame is open.
   Channel 1's landing of its next frame is in C1 in cycle 15.
#. The refill picks channel 1 for row 1. Its copy waits in C0 in cycle 15,
   because channel 1 is in C1, and is accepted in cycle 16. Channel 0 is
   picked next and accepted in cycle 17, one cycle behind.
#. Channel 0's copy reads its flags in C1 in cycle 18, the cycle of the
   ``STOP``, so it sees the channel running. In cycle 19 C2 decides to copy
   row 1, the last row of the page, and releases the page. Channel 0 now
   holds no page.
#. ``SETUP`` for channel 0 arrives in cycle 19. It reads the page count,
   which is 0, and the row-valid bits, which the ``STOP`` cleared, in C1 in
   cycle 21, and clears the stopped flag in C2 in cycle 22.
#. The copy waits in F1 in cycle 20, because channel 1's copy left F1 in
   cycle 19, and in F3 in cycle 22, because a slot read of channel 1 holds
   the macro of segment row 1. F3 samples the cleared flag in cycle 23, and
   F4 commits the row of the stopped chain in cycle 24.

In the RTL the signals are these. ``setup_accept`` in ``txbm_desc_engine``
takes ``x3_pages`` and ``x3_rows``, which S1 reads, and the accepted
``SETUP`` raises ``restart_valid`` in S4. In ``txbm_refill`` this is
``restart_hit``, which clears ``stopped_q``. ``f3_stopped`` samples
``stopped_q`` together with ``stop_valid`` of the same cycle, and
``commit_valid`` follows from it one cycle later. ``busy_q`` is set when the
context pipeline admits the copy and cleared in F4, and it reaches the
engine in S1 as ``s1_busy`` and then in S3 as ``x3_busy``. The fix is to
add ``!x3_busy`` to ``setup_accept``, so that ``SETUP`` is rejected with
``SETUP_REJECT`` while a copy of the channel is in flight. The model has this
rule already and reads the busy flag in C1 for it. A rejected ``SETUP`` is
sent again by the host, as after any other reject.

The gap in the RTL is wider than in the model. ``SETUP`` follows the
engine's ``STOP`` command operation, which cannot enter the context
pipeline until the copy has left S4. ``SETUP`` therefore reaches S4 at
least eleven cycles after the copy's S3, and ``stopped_q`` is cleared at the
end of that cycle. Without a wait the copy reaches F3 three cycles after
S3, so it must wait at least nine cycles in the copy queue, F1 and F3 to be
committed. F1 passes one copy every two cycles, and one more when the bank
phase does not match, so this takes about three copies of other channels
ahead of it in the queue, which the pick's four credits allow. We have not
seen it in a simulation of the RTL.

The testbench's ``STOP``-under-load run of ``test=stalled_channels`` must
reproduce it. Every channel runs at the full rate, so that the copy queue
stays loaded, and a channel is stopped so that the ``STOP`` pulse reaches
the refill just after the copy of the last row of its last page has passed
S1, with ``SETUP`` for it sent right after the ``STOP``. It checks that no word of the old chain is sent after the restart,
that every ``SETUP`` before the copy's commit is answered by
``SETUP_REJECT``, and that the channel's first frame after an accepted
``SETUP`` starts with its own first word.

The trace above is from the model before two copies in flight. The present
``STOP`` run has both channels at depth 1, and the mutant fails there after
28 to 42 cycles, depending on how the threads share the search.

M7: the copy queue is out of the model's reach
----------------------------------------------

With two channels the copy queue never holds more than one entry. A
channel's second copy leaves C2 at least four cycles after its first, since
single is set in the first copy's C2 and the second still has to be picked,
admitted and read, and F1 starts a copy every two cycles, or three with the
bank phase. Three rules of section Urgent copies are therefore not checked,
and their mutants pass:

.. list-table::
   :header-rows: 1

   * - mutant
     - rule taken out
   * - ``pipeline_no_urgent_queue_entry``
     - the queue entry that only urgent picks reach (3 entries cut to 2)
   * - ``pipeline_urgent_marks_no_older_copy``
     - an urgent copy that joins the queue marks the older copies of its
       channel urgent
   * - ``pipeline_urgent_passes_own_channel``
     - the urgent copy goes straight into F1 only when no copy of its channel
       is queued

An earlier cut with a bank hold in every cycle reached the same limit
(11,500,240 states). We did not try a third channel, because the
two-channel runs already take most of the time limit. These rules rest on the credit arithmetic of the specification and
on the testbench. We recommend two assertions in ``txbm_refill``: the queue
is never loaded while full, and copies of one channel reach F3 in the order
of their admission. The RTL has neither at present. ``test=limit`` and the
load phase of ``test=stalled_channels`` are the runs that fill the queue.

M8: the second copy's drop condition is not needed in the model
---------------------------------------------------------------

``pipeline_second_copy_while_dropping`` takes urgency out of the second
copy's rule, so that a dropping channel can take a second copy, and passes
(9,482,224 states, the same as ``pipeline``). In the model a channel cannot
start dropping while a copy that holds one row is in flight. That copy is
the first half of a one-page frame, and it is admitted only after the
previous frame's last half has been committed. The previous frame is then
either still staged, so no underrun is possible, or closed. A marker starts
a drop only at its own commit, and it is the second copy. The
specification's reason for the rule needs a frame longer than a page and the
release of a dropping channel's page without a copy, both of which the model
leaves out. The rule stays, and the model does not confirm it.

M9: where the drop is sampled, and the abort marker's wait
----------------------------------------------------------

``pipeline_marker_not_held_in_f3`` lets an abort marker go through F3 while
the slot read holds its macro, and passes (4,570,624 states). Under the rule
of section Forwarding and row-valid timing, where the commit checks the drop
including a drop decided in that cycle, a marker that reaches F4 after an
underrun is discarded whether it waited or not. A marker committed in the
decision cycle is forwarded into the decision like a row, which then
answers abort at the marker and decides no underrun.

Section Rows held says instead that a drop is sampled at F3, and the RTL
does this (``f3_discard`` in ``txbm_refill``, with the reader's drop of the
same cycle). The run ``pipeline_drop_sampled_in_f3`` models that sampling
and passes, and with the marker's wait taken out as well
(``pipeline_drop_sampled_in_f3_marker_not_held``) it still passes. The
core units describe a case in which the underrun reaches the drop check of
F3 only a cycle after its decision, which the wait covers. That timing is
finer than the plan's stage list, so the model cannot show it. The plan
should state one sampling point for the drop and, if it is F3, the cycle in
which an underrun reaches it. The marker's wait costs at most one cycle and
is kept.

New mutants
-----------

Every mutant of the new rules that the model reaches fails, each with a
short trace:

.. list-table::
   :header-rows: 1

   * - mutant
     - error
     - trace
   * - ``pipeline_second_copy_before_empty``
     - a request with a copy of its channel in flight is not urgent
     - the second copy needs neither urgency nor an empty segment. Channel 0
       holds one row and a one-row copy is in flight when its second copy is
       picked as plain (16 cycles)
   * - ``pipeline_second_copy_same_row``
     - a segment write over a staged row
     - the second copy takes the reader's write row while the first copy is
       still on its way to that row
   * - ``pipeline_busy_cleared_at_any_commit``
     - busy clear while a copy is in flight
     - the first copy's F4 clears busy while the second copy of the channel
       is in C1
   * - ``pipeline_urgent_kept_while_dropping``
     - a dropping channel that is urgent
     - channel 0 sends row 0 while its next copy is in flight, which sets
       urgent, and the next request underruns
   * - ``pipeline_urgent_kept_after_marker``
     - a dropping channel that is urgent
     - channel 1 sends row 0 while its marker is in F3, and the marker's
       commit starts the drop
   * - ``pipeline_trigger_counts_double_once``
     - a depth-1 fetch above its level
     - channel 1's landed page goes into its empty segment as a double copy,
       which releases the page in C2, and the engine, counting one row,
       fetches with two rows on their way

The last one is the shortest trace of the model and a simple case for the
testbench: a depth-1 channel with trigger 1 whose page lands into an empty
segment must not fetch until a row has been read.

Before the urgency input, with urgency in the second copy's rule, taking
out the empty segment alone passed (9,482,224 states, the same as
``pipeline``). In that model a single channel became urgent only through
the word that empties its segment, so ``pipeline_second_copy_before_empty``
takes urgency out as well. The same
rule failed on the model before the present urgency rules with a segment
write over a staged row, because the second copy took the other row, which
was the staged one.

Runs
====

``make model`` runs the reference model's checks and then every Murphi run
with Rumur 2025.02.02 (C compiled with ``-O2 -mcx16``), on three threads
(``MODEL_THREADS``) and with a state set of 2 GB (``MODEL_MEMORY``, Rumur's
``--set-capacity``). A run passes when its outcome is the expected one, and
a run longer than 300 seconds fails. A run that stops at an error reaches it
after a different number of states, and with a different trace length, each
time, because the threads share the search. The trace length counts cycles
from the start state.

Rumur runs with unpacked states and without scalarset schedules
(``--pack-state off --scalarset-schedules off``), which took
``pipeline_marker`` of an earlier model from 120 to 109 seconds. A trace may
then rename the pages between two steps.

The model with the urgency input does not yet pass ``make model``. On a
machine shared with other work, the run of the present model gave:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - outcome
   * - ``staging``
     - 3,363,648
     - 110
     - no error
   * - ``pipeline``
     - over 9.3 million
     - 300
     - time-out, no error up to then
   * - ``pipeline_marker``
     - 8,176,232
     - 250
     - no error
   * - ``pipeline_stop``
     - 380,587
     - 11
     - a request with a copy of its channel in flight is not urgent

We stopped that run before the first mutant that is expected to pass. The
nine mutants before it failed as expected (the four staging mutants,
``pipeline_whole_entry_written_back``, ``pipeline_no_forward_from_n1``,
``pipeline_context_no_wait``, ``pipeline_copies_back_to_back`` and
``pipeline_no_forward_n2_no_same_cycle_discard``), and so did
``pipeline_second_copy_before_empty``, ``pipeline_busy_cleared_at_any_commit``
and ``pipeline_urgent_kept_while_dropping`` run alone. The others were not
run. The ``pipeline`` run needs a further cut, and the mutants that are
expected to pass (findings M2, M7, M8 and M9) run at its size or at the
marker run's, so they are near the limit as well. Until then the figures of M2 and M7 to M9 and of the mutants above
are those of the model before the urgency input, which passed every run,
with ``pipeline`` at 9,482,224 states in 259 seconds.

The ``pipeline_stop`` failure is in the model. Channel 0 is single and
urgent with its first copy in F1, and its second copy is picked in the
cycle of a ``STOP`` (20 cycles, 380,587 states). The pick reads the urgent
flag after the ``STOP`` of that cycle has cleared it, so the second copy is
requested as plain. The
RTL takes the request's urgency from the group bits loaded a cycle before,
so the model's pick should read the flags from the start of the cycle. That
fix and a new run are still to be done.

A copy of the model in which admission clears urgent even when a word sets
it in that cycle fails the urgent check (a copy after a word sent in flight
requested as plain) after 20 cycles and 286,864 states. The copy is not
kept as a mutant.

The first cut of the staging model kept the lost-read flag of each frame
number until the number was reused, and ran 25.9 million states in 471
seconds. Clearing the flag when ``FRAME_DONE`` is posted brought it to the
size above. The first cut of the pipeline model had a separate landing input
and 3-row frames. It explored 65 million states in 15 minutes without an
error and without finishing. Without the landing input it finished its 44
million states, but its liveness property did not finish in 10 minutes. With
one-page frames, and bounded waits in place of the liveness property, it
ran 21.9 million states in under 4 minutes. The copy queue, F1 spacing and
the write row from C1 then took it past 300 seconds. Declaring the pages a
scalarset, so that Rumur counts states that differ only in page numbers
once, brought it to the size above.

Four new bench checks
=====================

The bench now checks four cases that the interface fixes but no run had
judged: the first fetch of a depth-1 frame, a channel at the per-channel
limit under full load, an abort marker copied while the reader reads the
same segment, and a read on AR at a fabric reset. The RTL is that of commit
4e97cf4, unchanged. Two of the checks fail on it, as expected, and they stay
in the bench as listed misses.

The stray ``STOP`` that failed ``test=registers`` at ``+seed=3`` had already
been removed (packets of unlisted types are now types 0 and 6 to 15 only).
``registers`` passed at seeds 1 to 20 before this work, and it now also
reads the class table and ``DEEP_LIMIT`` back after those packets, so a
type taken as a register write fails the run.

First fetch of a depth-1 frame
------------------------------

The bench cannot see the segment level, so it uses a lower bound. When the
first data read of a depth-1 frame is presented on AR, the bench notes how
far the channel's data had landed on AXI. Every word of an earlier frame
that had landed by then and is requested after that edge is counted. A
depth-1 channel decides a fetch only while it holds no page and no read, so
each of these words was staged when the fetch was decided. More than the
trigger plus one fails the run. Words requested between the decision and AR
are not counted, so a fetch with one word too many can pass.

The check runs in every test. Over seeds 1 to 20 it judged 426 fetches in
``workload``, 489 in ``short_frames``, 216 in ``stalled_channels``, 66 in
``landing`` and 50 in ``registers``. It failed once::

    BENCH FAIL at 713.225 ns: channel 10: first fetch of frame 2 presented at 683.870 ns with at least 3 words of earlier frames staged and unread, trigger 1

That is ``landing`` at seed 1. In ``short_frames`` at most one word was
ever counted, so there the block fetches late in the frame before.

Per-channel limit under full load
---------------------------------

``stalled_channels`` restarts one deep channel after ``STOP`` and gives it
one request in eight cycles while 380 channels run at the full rate. The
old check failed an abort only on data that had landed 200 ns before the
request, and it never judged idle results between frames. The channel now
restarts on three 1,518-byte frames with no link record between them. Such
a channel supplies 1 byte a cycle, its share of the calendar, and host
reads return within 800 cycles, so under the full-rate rule of the
interface every request from its first word on must get data. Any abort
fails, and so does an idle result between two of its frames unless link
records allow it. After an abort the idle results that follow are not
judged again.

Every failure at seeds 1 to 20 is an abort in mid-frame. There are 33 of
them in 19 runs, on data that landed 136 to 1,508 cycles before the
request::

    BENCH FAIL at 13425.725 ns: channel 288 request at 13419.475 ns: abort at word 110 of frame 12 at the per-channel limit, where every request must get data (its data landed at 12131.870 ns, 1030 cycles before the request)
    BENCH FAIL at 12405.725 ns: channel 288 request at 12399.475 ns: abort at word 8 of frame 8 at the per-channel limit, where every request must get data (its data landed at 12006.870 ns, 314 cycles before the request)

No idle result at a frame boundary was seen. To see that the idle check can
fail, a scratch copy of the bench restarted the channel on 100-byte frames,
which supply less than 1 byte a cycle. At seed 16 it failed with "idle
before frame 16 at the per-channel limit, 8 cycles after the last word
before it". That copy was not kept. At seeds 3, 9, 13 and 19 the dropped
rows also leave 1 to 8 pages in ``DEEP_PAGES`` when it is read after the
run, as before.

Abort marker against a slot read
--------------------------------

The new phase of ``landing`` runs four depth-1 channels (trigger 3, 32-byte
chunks) on 16 frames of 96 bytes each. The second read of every frame fails
at its first beat, so its marker takes the row of bytes 32 to 63. That read
is fetched once word 0 has gone, and its marker is copied into the free
segment row while words 1 to 3 are read. The host latency steps by 0.37 ns
a read over 55 steps. 55 shares no factor with the 12 reads of a round, so
the failed beat lands in every cycle of the 8-cycle request period, and the
run fails if one cycle gets none. Each frame must end with exactly one
abort, no later than the marker's row, and any abort outside a frame fails.

All 64 frames of every seed abort at the marker's row. At 11 of the 20
seeds a second abort result follows the first, outside a frame::

    4203.225 slot 15: valid 1 abort 0 sop 0 eop 0 bytes 0 data 7eac37e7b9f0a5ac (frame 7 word 3 open 1)
    4213.225 slot 15: valid 0 abort 1 sop 0 eop 0 bytes 0 data 0000000000000000 (frame 7 word 4 open 1)
    4223.225 slot 15: valid 0 abort 1 sop 0 eop 0 bytes 0 data 0000000000000000 (frame 8 word 0 open 0)
    BENCH FAIL at 4223.225 ns: channel 15 request at 4216.975 ns: abort outside a frame (next frame 8)

The interface sends one abort result per aborted frame, and only for a
frame whose ``sop`` word was sent. A marker that is copied in the cycle of
the reader's segment read, without the one-cycle delay that a row copy
gets, would give this result. The bench cannot see the copy cycle, so that
cause is not confirmed at the ports.

Read on AR at a fabric reset
----------------------------

The host model now takes the state of AR just before ``rst_fabric_n``
falls. A read with ``axi_arvalid`` high then has been presented, so it is
lost like an accepted read with no beat handed over. Its frame must abort
at the read's row, or be skipped if that is the frame's first row, with bit
59 in ``FRAME_DONE``, and the read must never be presented again. Before,
such a read was handled like one that had only been decided, which may also
be issued after the reset.

Reads that are decided but not yet presented cannot be seen, so every frame
in progress keeps both outcomes. Either its next read is lost (abort at the
first row not fetched, bit 59, and no later read of that frame), or it goes
on, and then a later read of the frame rules out bit 59. An abort at any
other row, a frame both lost and fetched on, bit 59 without a loss, or a
frame sent whole after a loss all fail as before.

The new phase of ``fabric_reset`` holds ``axi_arready`` low for the first
data read of eight streaming channels, waits 250 cycles, so that earlier
reads land and later ones queue up behind it, and resets the fabric. It
passes at seeds 1 to 20. The held read was at byte 0 in 14 runs and at
bytes 112 to 384 in 6. The 20 resets found 131 other frames in progress,
with a read outstanding, queued or not yet decided. 91 of them lost a read
and 40 went on.

Results
-------

The twelve runs at seeds 1 to 20 on main (commit 35189fb) and on this
bench:

.. list-table::
   :header-rows: 1

   * - run
     - before, runs passed
     - after, runs passed
     - failing seeds after
   * - ``landing``
     - 20 of 20
     - 9 of 20
     - 1, 2, 4, 5, 6, 8, 10, 11, 13, 17, 18
   * - ``stalled_channels``
     - 6 of 20
     - 1 of 20
     - every seed but 16
   * - the other ten runs
     - 200 of 200
     - 200 of 200
     - none
   * - all twelve
     - 226 of 240
     - 210 of 240
     -

``signoff run --only lock,design,bench -j 4`` fails the bench on the
``landing`` and ``stalled_channels`` items at seed 1. Run side by side, two
at a time, the twelve runs at seed 1 took 10.37 and 10.45 s of CPU before
and 11.78 and 11.50 s after. Most of it is the longer restart of
``stalled_channels`` (13 to 18 us of simulation), the marker phase of
``landing`` (3 to 6 us) and the new phase of ``fabric_reset`` (14 to
16 us).

Not run
-------

* Coverage, mutants and the gate-level runs were not run on this bench.
  The mutant and coverage checks are judged only once every run passes.
* No faulty design was run against the fabric reset rules. That the bench
  rejects a presented read issued again, or a lost frame fetched on, rests
  on its code.
* Seeds above 20 were not run.

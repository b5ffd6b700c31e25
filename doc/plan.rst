#######################
Kemi-TXBM specification
#######################

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group. For each
channel it walks a chain of frame records in host memory, stages the next
part of its frames on chip, and answers the framer's slot requests with one
64-bit word at a fixed latency. The block is built flat, as the single level
``kemi_txbm``, on ASAP7 at 800 MHz, with eight SRAM macros.

The parameter ``CHANNELS`` sets the number of channels. The statement of work
planned 512 channels and about 50,000 cells. The first synthesis gave more
cells than planned at both ends of the accepted range, so the block is built
with 384 channels and about 73,000 cells (section Size).

What is seen at the ports and registers is specified in the Kemi-TXBM
interface, which is binding. This document describes the design behind those
ports, its floorplan and clocking, and how we verify it.

Data flow
=========

Frame data enters on the north edge and leaves on the south edge:

* The descriptor engine reads each channel's records through the AXI4 read
  master on the north edge, which runs on the fabric clock.
* The read beats cross into the core clock and are written into 128-byte
  pages of the frame buffer.
* The refill scheduler copies the oldest page of a channel, 16 bytes at a
  time, into that channel's segment of two 16-byte rows. Into an empty
  segment it copies both halves of a frame-buffer row, 32 bytes, at once.
* The slot reader answers the framer on the south edge from the segments.

The queue manager streams (doorbell in, completion out) also sit on the north
edge, next to the host side of the block.

The staging scheme follows "A hierarchical memory system for FPGA
multiprocessors", Sections 3.1, 3.3 and 4.1. There, each queue is split into a
large body and a small segment on the consumer side, and a round-robin
sequencer refills the segments in fixed chunks. In our block the body is host
memory, the frame-buffer pages carry chunks on their way in, and the two-row
segment is the consumer side. Each memory has one owner in any given cycle,
so the producer and the consumer do not compete for a bank. The FPGA and
processor parts of the paper do not apply.

Host records and context
========================

The record format, the append sequence and the doorbell rules are given in
the interface, section Host records. The engine follows a chain one record
at a time. It reads the 8-byte header, fetches the frame's bytes in chunks,
and computes the next header address from the frame length. The record
pointer moves through the frame data as it is fetched, so the context needs
no separate buffer address.

Each channel has one 64-bit word in the context store.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 35:0
     - record pointer
     - address bits 39:4 of the next 16 bytes to fetch
   * - 49:36
     - frame byte count
     - bytes of the current frame not yet requested, 0 when the next fetch is
       a header
   * - 56:50
     - chain head
     - oldest page held by the channel
   * - 63:57
     - chain tail
     - newest page held by the channel

A 7-bit page number names all 128 pages, so an empty chain cannot be coded in
the word. One flop per channel records it instead. The rest of the per-channel
state is kept in flops by the unit that uses it: the status entries in the
slot reader, the fetch state in the engine and the abort flags in the host
interface.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``txbm_slot_reader``
     - core
     - status array (one entry of about 18 bits per channel), slot pipeline
   * - ``txbm_context``
     - core
     - context store and its read-modify-write pipeline
   * - ``txbm_refill``
     - core
     - eligibility vector, round-robin pick, copy pipeline, drop handling
   * - ``txbm_page_table``
     - core
     - page links, free list, page state, frame-buffer writer
   * - ``txbm_desc_engine``
     - core
     - fetch state (one entry per channel), service pick, header parser,
       request generator, outstanding-read FIFO, abort handling
   * - ``txbm_axi_bridge``
     - fabric and core
     - AR and R channels, the two crossing FIFOs, outstanding count
   * - ``txbm_host_if``
     - core
     - doorbell decoder, registers, completion FIFO, abort flags and their
       scan

Memories, clock gates and synchronizers are reached only through wrappers:
``txbm_sram_256x256``, ``txbm_sram_256x128``, ``txbm_sram_256x64``,
``txbm_clock_gate``, ``txbm_sync``, ``txbm_reset_sync`` and
``txbm_async_fifo``. The parameter ``CHANNELS`` sizes the per-channel state
and nothing else. The slot reader is the hardest unit to close, followed by
the context and refill pipelines.

.. include:: units.rst

.. include:: units_host.rst

Memories and address maps
=========================

All eight macros are single-port fakeram without a write mask, so a partial
update of a word is a read-modify-write. Their Liberty views are typical
only. Sign-off derates them by 10%, and power and IR figures that rest on
them are estimates.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - holds
   * - ``u_fb0``, ``u_fb1``
     - fakeram7_256x256
     - 33.25 x 84
     - frame buffer, 128 pages of 128 bytes, as 512 rows of 256 bits
   * - ``u_ctx0``, ``u_ctx1``
     - fakeram_256x64
     - 16.72 x 42
     - context store, one 64-bit word per channel
   * - ``u_seg0`` to ``u_seg3``
     - fakeram_256x128
     - 16.72 x 84
     - segment store, two 128-bit rows per channel

Address maps:

* Frame buffer. Page *p* owns rows 4\ *p* to 4\ *p* + 3. Row *r* of page *p*
  is in bank *r*\ [0] XOR *p*\ [0] (``u_fb0`` for 0) at word 2\ *p* +
  *r*\ [1]. A 32-byte chunk fills only row 0 of its page, and the XOR puts
  that row in alternate banks for even and odd pages.
* Context store. Channel *c* is in bank *c*\ [0] at word *c*\ [8:1].
* Segment store. Row *s* of channel *c* is in ``u_seg``\ (2 *c*\ [8] + *s*)
  at word *c*\ [7:0]. Channels 0 to 255 use ``u_seg0`` and ``u_seg1``, and
  channels from 256 up (to 383 as built) use ``u_seg2`` and ``u_seg3``.

Access rules:

.. list-table::
   :header-rows: 1

   * - memory
     - users
     - rule
   * - frame buffer
     - writer (landing beats), refill (copy reads)
     - A phase flop toggles every core cycle. In each cycle the writer owns
       one bank and the refill the other, and they swap in the next cycle.
       Consecutive rows of a page are in alternate banks, so both can stream.
   * - context store
     - context pipeline only (engine and refill operations)
     - An operation for a channel that is already in the pipeline waits
       until the first has written back.
   * - segment store
     - slot reader (reads), refill (writes)
     - The slot read goes first. A refill write to the macro being read
       waits one cycle.

Slot path
=========

The framer may issue at most one request every second cycle. A request
sampled at the end of cycle *n* is answered in cycle *n* + 5, which is edge
*k* to edge *k* + 5 in the interface. The table gives the work of each cycle
and our estimate of its longest path at SS. The estimates use the kit's LVT
cells at SS (about 80 ps from clock to output and 30 to 35 ps per loaded
gate), 37 ps of uncertainty and the 5% derate.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - longest path, estimate
   * - *n*
     - ``slot_req_*`` arrive and are captured next to the pins
     - 500 ps budget + 120 ps
   * - *n* + 1
     - channel number fans out over the status array, entry read into the
       stage register
     - 850 ps
   * - *n* + 2
     - data, idle or underrun decided with forwarded refill sets, segment
       macro addressed, reader fields written back
     - 650 ps
   * - *n* + 3
     - segment macro read, 128-bit row captured
     - 330 ps
   * - *n* + 4
     - 64-bit word selected and carried to the output registers
     - 350 ps
   * - *n* + 5
     - ``slot_rsp_*`` driven to the pins
     - 120 ps + 500 ps budget

The status read in *n* + 1 sets the pace.

.. list-table::
   :header-rows: 1

   * - part of the status read
     - estimate
   * - clock to output of the channel register
     - 80 ps
   * - fan-out of 9 bits to up to 256 entries of 18 bits in each half
       (256 and 128 at 384 channels), six buffer levels and about 100 um of
       wire
     - 260 ps
   * - 256-to-1 select, eight gate levels
     - 300 ps
   * - choice between the halves, wire back to the stage register
     - 110 ps
   * - setup, uncertainty and derate
     - 100 ps

That is about 850 ps of the 1,250 ps period, which leaves about 400 ps for
wire detours and the later kit update. The macro stage *n* + 3 is the
macro's 218 ps from clock to output, plus its 10% derate, the capture wire
and the setup. Sign-off counts the port budgets from the mean clock arrival
at the port registers, so the clock insertion delay does not eat into the
500 ps at either end. The sixth cycle that the statement of work allows is
kept in reserve for a wire stage. Using it would change the latency that
the interface states.

Status loop
-----------

The reader writes its fields of the entry back at the end of *n* + 2. Under
the two-cycle rule, the next request of any channel is sampled at the end
of *n* + 2 at the earliest and reads its entry in *n* + 3, after the
write-back. The loop therefore closes within one slot period with no bypass
between requests. A request at the end of *n* + 1 is ignored and counted in
``RULE_ERRORS``, so the stage never holds two requests.

Each entry has two writers, and its fields are split between them. The
refill sets a row's valid bit and its frame marks, and only the reader
clears a valid bit. The reader's write-back touches only the reader's
fields (word pointer, in-frame, dropping). It does not rewrite the whole
entry, so a row set between the read in *n* + 1 and the write-back survives.

Forwarding and row-valid timing
-------------------------------

The stage register is loaded at the end of *n* + 1 with the entry as it
stood during *n* + 1. A row-valid set that the refill commits at the end of
*n* + 1 or *n* + 2 is forwarded into the decision of *n* + 2 when its
channel matches the staged channel.
A set committed later is not seen, and the request gets the result that it
would have had without that row.

The refill commits a row-valid bit in the cycle after the segment macro
accepted the row's write, not together with the write. A slot read that
wins the macro in the write's cycle would otherwise find the row marked
valid before its data is in the macro. At the commit the refill checks the
channel's dropping flag, including a drop that the reader decides in that
same cycle. A row of a dropping channel is not marked valid.

Refill and fetch
================

A channel is eligible for a copy when its head page holds landed data (or an
abort marker) not yet copied and its segment has room for the copy (section
Rows held). A two-level round-robin pick over 16 groups of 32 channels runs
in four registered stages, so it can pick every cycle. The copy pipeline
starts a frame-buffer read every two cycles, or in two consecutive cycles
on the two banks when a slot read falls in the second. One copy every two
cycles moves 8 bytes a cycle, twice the 4 bytes a cycle that the slot rate
takes.

A copy reads the channel's head through the context pipeline, reads the
256-bit frame-buffer row in the refill's bank phase, writes one 128-bit half
into the segment, and commits the row-valid bit. When the segment is empty,
no other copy of the channel is in flight and both halves of the row have
landed, the copy moves both halves in one cycle, one into each segment row
(a double copy). When the page's last half has been copied, the page is
freed and the head advances in the same context operation. A copy takes 11
to 13 cycles from the cycle in which its channel becomes eligible to its
commit when nothing else waits (section Per-channel limit).

Rows held
---------

A channel may have two copies in flight, so that a channel requested at the
per-channel limit can start the copy of its next row before the copy of the
row ahead has committed. Besides ready, dropping and stopped, the refill
keeps three flags per channel for this:

.. list-table::
   :header-rows: 1

   * - flag
     - set
     - cleared
   * - busy
     - at admission of a refill operation, or in S4 of a landing that
       copies its page
     - in F4 of a copy, unless another copy of the channel is in S1 to S3,
       the copy queue or F1 to F3
   * - single
     - in S4 of an operation that holds one row, when no other copy of the
       channel is in the copy queue or F1 to F3 during its S3; in F4 of a
       copy, when the other copy of the channel is past S3 and holds one row
     - at admission; in F4 of a copy, otherwise
   * - urgent
     - when the reader sends a data word of the channel 2 to 8 cycles after
       the channel's previous data word, and the channel is neither dropping
       nor stopped, and no drop or ``STOP`` for it comes in the same cycle
     - at admission unless a word sets it in that cycle, when the channel
       starts dropping (an underrun, or an abort marker or skip in F4), and
       by ``STOP``

Admission wins over an F4 of the same channel in the same cycle. Single
therefore means that exactly one copy is in flight and that it holds a
single row.

Each operation of the refill holds either one segment row or both. It holds
one row when it copies a single half that is not the last half of its frame,
and the channel was neither dropping nor stopped when S1 read its flags.
Every other operation holds both rows:

* a double copy;
* the copy of a frame's last half, because the first row of the next frame
  is committed even while the channel drops, and must never be staged
  behind a row that a drop discarded;
* an abort marker and a skipped frame, which end in a drop;
* a page released without a copy, and an operation that finds nothing to
  copy.

A channel is eligible for a first copy when it is ready, not busy and its
segment has a free row. It is eligible for a second copy when it is ready,
single and urgent, and its segment is empty. Only a channel requested at
the per-channel limit is urgent, so a slower channel whose segment runs dry
behind a single copy waits for the commit of that copy. A dropping channel
must get no second copy, because that copy could sit behind a frame's first
row: it would read the drop flag in S1 before that row's commit ends the
drop, and its page would be released without a copy. No third copy starts
while two are in flight.

The first copy took the reader's next row, since the segment is empty when
the second copy becomes eligible. S1 of the second copy reads the reader's
write row (the next row, or the other row when the next row is valid). When
the first copy is still in the copy queue or in F1 to F4 during that S1, the
second copy takes the other row. Once the first has committed, the reader's
write row is already the right one. A second copy is never a double copy.

The first copy of a pair is not the last half of its frame, so the second is
never a frame's first row, and a drop or ``STOP`` sampled at F3 discards
both. A drop that comes between their F3 stages commits the first and
discards the second, which leaves the second row empty with nothing staged
behind it. Copies of one channel reach F3 in the order of their admission
(section Urgent copies).

Urgent copies
-------------

The urgent flag marks a channel that is requested at the per-channel limit.
The refill keeps the channels of the data words sent in the last eight
cycles, and a word sets the flag when its channel was also sent a word 2 to
8 cycles before. Two words are at least two cycles apart, so the word of
the cycle before is not compared. A channel at the limit is sent a word
every eight cycles, so every one of its words sets the flag, and a slower
channel is never urgent.

The flag used to be set by any word sent while a copy of its channel was
in flight or admitted. Under host latency of 680 cycles in
``test=stalled_channels``, channels requested once per calendar round were
sent a word while a plain copy of theirs still waited in the copy queue.
They became urgent, their segments ran dry behind one copy, and their
urgent second copies came ahead of the copy of the channel at the limit,
which then waited 21 cycles. A landing that copies its page keeps the flag,
so the copy after a frame's first row stays urgent as well. A dropping or
stopped channel is never urgent.

Urgent copies come first at every step where copies wait:

* The group stage works from three registered summaries of each group: its
  eligible channels, its eligible urgent channels, and whether it has two
  or more eligible urgent channels. The urgent summaries leave out the
  channel of an urgent request that waits in the request register. While
  any group is open for an urgent grant, the stage picks round-robin among
  those groups only, and the grant is urgent. When it had such a group in
  the cycle before, it also moves past a loaded group that is not urgent and
  cannot pick.
* The summaries still show the channel of an urgent grant in the next or
  group stage, and for one more cycle the channel that it picked. A group
  with an urgent channel is open when none of its urgent grants is on its
  way in these three places, or when one is and the group has two urgent
  channels. Two grants on their way close it. A grant therefore never
  counts on a channel that an earlier grant has taken. Without this the
  stage granted the same group again and again, and a plain channel at the
  limit that was not urgent at that moment went without a pick for over 20
  cycles (``test=limit``, seed 1).
* The grant of an urgent group loads only the group's eligible urgent
  channels, and the channel stage picks among them as usual. A plain grant
  loads every eligible channel of its group and marks the urgent ones, so
  an urgent channel picked from it is still requested as urgent.
* An urgent load leaves out the channels that the reader sent a word in
  that cycle or the cycle before. A row freed by such a word came after the
  summary that granted the group, so the channel would otherwise enter the
  request register before *E* + 4 (section Per-channel limit). The pointer
  then picked it ahead of the older urgent channel that the grant was for,
  and while it waited for its own admission it held that channel back. With
  the channels of a group eligible in turn this repeated in every round
  (``test=limit_one_group``, two groups).
* A plain load leaves out those of these channels that the word makes
  urgent. A channel that starts again at the limit after running dry, as
  behind a link record, is made urgent by the word that frees its first
  row. Without the rule a plain load of that cycle picked its copy as a
  plain one, the engine did not yield to it, and in F1 it waited behind the
  urgent copies. In ``test=limit_one_word_ends`` (seed 2) the copy committed
  25 cycles after its row was freed, and the request for word 4 of the frame
  found no row and aborted it.
* An urgent pick replaces a plain request that waits in the request
  register and is not admitted in that cycle. The plain channel is not busy
  yet, so it stays eligible and is picked again later.
* Operations in the request register, S1 to S3 and the copy queue take
  credits. A plain pick needs fewer than four taken, an urgent pick fewer
  than five, and a landing's copy fewer than three. The copy queue has five
  entries, one more than plain picks alone can fill.
* The copy queue keeps its operations in age order. An urgent operation
  on a frame's first half or on one of its last two halves is a frame end.
  F1 takes the oldest frame end if there is one, then the oldest urgent
  operation, else the oldest operation.
* An urgent operation that enters the queue marks the older queued
  operations of its channel urgent, and a frame end marks them as frame
  ends, so copies of one channel never pass each other.
* An urgent operation leaving S3 goes straight into F1 when no urgent
  operation is queued, no operation of its channel was queued or in F1 in
  the cycle before (its S2), and F1 is either free or holds a plain
  operation of another channel that does not start its read in that cycle.
  That operation goes back to the head of the queue. Looking up the channel
  a cycle early keeps the comparison off the queue's control path. A copy
  of the channel that leaves in between only sends the urgent operation
  through the queue.
* A frame end leaving S3 goes straight into F1 under the same rule, with
  frame ends in place of urgent operations. It also sends an urgent
  operation of another channel back from F1 when that operation does not
  start its read in that cycle, but only once: an operation that a frame
  end has sent back is marked and stays in F1 the next time. Frame ends of
  three other channels a few cycles apart could otherwise send it back each
  time its bank phase came late, past the bound inside a frame.
* A plain operation in F1 that the urgent operation in S3 sends back does
  not start its read in that cycle. Otherwise the urgent operation would
  find F2 full and wait one or two more cycles. An urgent operation that a
  frame end sends back still starts when it can, because frame ends in a
  row would otherwise hold it in F1.
* F1 starts a read while F2 is empty, or while F2 holds the read before it
  and a slot read takes a segment macro in that cycle. Slot reads are at
  least two cycles apart, so the read in F2 writes in the next cycle and F3
  is free when the new data arrives. Two reads back to back use both
  banks.

Per-channel limit
-----------------

We set the limit at one slot in four per channel, 1 byte a cycle. This is
the block's per-channel rate limit, and the framer's calendar must keep to
it. A channel requested faster gets its data in order but can run dry and
underrun. The limit sets how long a copy may take, which we derive here.

Requirement. A channel at the limit has a request decided (cycle *n* + 2 of
the slot path) every eight cycles, and a row of two words is consumed with
its second word. A commit in a decision cycle is forwarded into that
decision. Let *m* be the decision cycle of the first word of a row and *B*
the loop bound, counted from the first cycle in which the copy's channel is
eligible to the cycle of its commit.

* Inside a frame the segment row for a row is freed when the row two ahead
  of it is consumed, in *m* - 24, and is free from *m* - 23. The row may
  take 23 cycles, so *B* must be at most 23.
* At a frame end, the first row *F* of the next frame waits for the commit
  of the last row *L*, which holds both rows. *L* is eligible from *m* - 23
  and commits by *m* - 23 + *B*. *F* is eligible from the cycle after that
  commit, or from *m* - 7 when the row ahead of *L* is consumed later. With
  *L* of two words, *F* is needed in *m* + 16, so 2 *B* - 22 and *B* - 7 must
  both be at most 16, which gives *B* at most 19.
* With *L* of one word, *F* is needed in *m* + 8, which gives *B* at most 15.

Loop of an urgent copy. A copy whose channel becomes eligible and is urgent
in cycle *E* goes through these steps when no older copy that is urgent or
of its own channel is ahead of it, and its channel has no operation in the
context pipeline:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - *E*
     - eligibility and urgency enter the registered group summaries
   * - *E* + 1
     - the group stage grants the channel's group
   * - *E* + 2
     - the group's eligible urgent channels are loaded
   * - *E* + 3
     - the channel stage picks the channel and loads the request register,
       which is free or admitted in that cycle
   * - *E* + 4
     - the context pipeline admits the request
   * - *E* + 5 to *E* + 7
     - S1 to S3
   * - *E* + 8 to *E* + 9
     - F1 starts the frame-buffer read: the copy is in F1 at *E* + 8 by the
       queue and F1 rules, a plain read yields F1 to it, and the bank phase
       can cost one more cycle
   * - up to *E* + 10
     - F2
   * - up to *E* + 12
     - F3, one cycle more when the slot read holds the segment macro
   * - *E* + 11 to *E* + 13
     - F4, the commit

The loop therefore takes at most 13 cycles when nothing waits ahead of it.
Two things can add to it:

* Each older urgent copy ahead of it in F1 adds 1 to 3 cycles. Reads on one
  bank start at least 2 cycles apart. Reads on the two banks start 1 cycle
  apart when a slot read falls in the second cycle and 3 cycles apart
  otherwise. A plain copy that an urgent copy has sent back from F1 to the
  queue can hold the fifth credit until F1 takes the next operation, which
  the same cycles cover.
* The admission wait *W*, from *E* + 4 to the admission. The context
  pipeline admits no refill operation for a channel in S1 to S3. From
  *E* + 1 an engine operation of the channel yields until the copy is
  admitted. In its first cycle it yields to the registered group summary,
  which shows the copy's group, and after that to a lookup of its own
  channel's eligible urgent copy, which the refill registers a cycle late.
  Another channel of the group loses at most its first cycle. Only an engine
  operation admitted in *E* or earlier can therefore be in flight in
  *E* + 4, and it is then in S4 or its write is posted. A refill request
  behind a write-back of its own channel is admitted at once, and S1 takes
  the word from the bank's post register. A forced write-back of another
  channel in the same bank adds at most one cycle, so *W* is at most 1. A
  plain request in the request register never holds an urgent pick back,
  because the pick replaces it.

The calendar takes one request every two cycles, so at most four channels
can be at the limit, and at most four channels can be sent words eight
cycles apart. Only these channels are urgent, so at most four are urgent at
once. Their requests fall in distinct even cycles, and each frees a row
every 16 cycles, so their copies become eligible in distinct even cycles.
Every copy of these channels is urgent, except the first after start-up, a
drop or a spell without data. The copy after that one becomes urgent one
cycle after it becomes eligible, through the word that frees its row, and
is picked one cycle later than the count below allows for. For a copy that
becomes eligible in *E*:

* The request register holds one request, and the group stage takes the
  groups with urgent channels in round-robin order, not in the order in
  which they became eligible. The copy can therefore wait in the register
  behind the copies of the other three channels, each of which leaves it
  once its own admission wait is over.
* A copy of another channel that became eligible 16 or more cycles earlier
  has started F1 before this copy reaches it, so at most one copy of each
  other channel is ahead, three in all. A second copy becomes eligible 16
  cycles after the first copy of its channel, which has committed before
  the second reaches F1.
* Copies reach F1 four cycles after their admission, in admission order
  unless a frame end passes them. Four channels at the limit put a slot
  read in every other cycle. A run of reads on alternating banks therefore
  starts 1 and 3 cycles apart in turn, so F1 keeps up with copies that
  arrive 2 cycles apart. A copy whose F3 falls on a slot read commits one
  cycle later.

A group with two urgent grants on their way is not granted again until
the older one has been in the request register for a cycle. A copy
therefore enters the register no earlier than 4 cycles after the copy
before the last one of its group. It also enters no earlier than *E* + 4,
because an urgent load leaves out a channel whose row was freed in that
cycle or the cycle before (section Urgent copies).

We counted every placement of the other three channels' eligibility
cycles, every admission wait of 0 or 1 cycle, every order of picks and
every placement of the channels in groups of 32
(``model/copy_loop_bound.py``). F1 is followed cycle by cycle for every bank
of each copy. Four channels at the limit put a slot read in every other
cycle, and both parities are tried. With fewer channels at the limit the
calendar may leave slots empty, so the slot reads may fall in any cycles at
least two apart. Every copy is admitted at most 5 cycles after it became
eligible, so the copies of one round are out of the way before those of the
next, 16 cycles later. Without frame ends (below) the longest loops are:

.. list-table::
   :header-rows: 1

   * - other channels at the limit, in any groups
     - longest loop, no admission wait
     - every *W* at most 1
   * - none
     - 13
     - 14
   * - one
     - 14
     - 15
   * - two
     - 15
     - 16
   * - three
     - 13
     - 14

The row for three other channels is shorter than the one for two, because
only with four channels at the limit is every other cycle sure to hold a
slot read, which lets F1 start reads on the two banks back to back.

An urgent operation on a frame's first half or on one of its last two
halves is a frame end and goes to F1 ahead of the other urgent operations
(section Urgent copies). It waits in F1 only for a read that has already
started, for older frame ends of other channels and for an operation that a
frame end has already sent back once. A copy that is not a frame end can be
passed by a frame end each time it arrives, but sent back from F1 only
once. The count gives these loops for four channels at the limit in any
groups:

.. list-table::
   :header-rows: 1

   * - copy
     - longest loop, no admission wait
     - every *W* at most 1
   * - frame end, no other frame end in flight
     - 13
     - 14
   * - frame end, other frame ends in flight
     - 13
     - 15
   * - not a frame end, passed by frame ends
     - 19
     - 21

The segment covers the loop as follows:

* The bound of 23 cycles inside a frame holds for every row, and so does
  the bound of 19 cycles for a first row after a last row of two words.
  The second row of a frame after a last row of one word becomes eligible
  when that last row is consumed and is needed three requests later, so it
  is covered by the same 23 cycles.
* After a last row of one word, *L* and *F* are both frame ends and each
  must take at most 15 cycles. This holds with four channels at the limit,
  and with two channels at the limit and empty slots in the calendar.
* With three channels at the limit and empty slots in the calendar, the
  bound holds when no copy waits for its admission. A frame end that waits
  1 cycle for its admission, behind the frame end of another channel and a
  copy that the other frame end sent back from F1, takes up to 17 cycles
  and can give one idle result between the two frames.

Fetch
-----

The host gives each channel a 3-bit rate class with ``SETUP``. The eight
``CLASS`` registers give each class a fetch depth (pages staged or in flight),
a chunk size and, for depth 1, a fetch trigger. The engine fetches for a
channel when it holds fewer pages than its depth and its frame has bytes
left. For a depth-1 channel the trigger counts the words staged in the
segment and the rows that copies in flight will stage, so the channel never
fetches on a stale segment level. A single copy and an abort marker stage
one row, a double copy two, and two copies in flight stage one row each.
Every row counts as two words.

A fetch is one AXI burst into one page, no longer than the chunk, not past
the frame's last byte rounded up to 16 and not across a 4 KB boundary. On a
depth-1 channel, a fetch that would leave a single 16-byte unit for the
frame's last read takes one unit less, so the last read holds two units
(section Full-rate rule). Header reads take no page. All reads use one AXI
ID, so data returns in request order, and a 256-entry FIFO in the engine
routes the beats.

A depth-1 channel with trigger 3 may take a second page for the read that
reaches the frame's end, or would reach it but for a 4 KB cut, and for the
read that starts at a 4 KB boundary, unless that read is the frame's first.
The fetch before such a read leaves the channel unheld, so the pick comes back
for it at once, and the read goes out with one word more staged than the
trigger, as a first fetch does. Otherwise it would wait until the page before
it is copied, and at 128 channels, where a word lasts 256 cycles, a page of
one unit then leaves two words (512 cycles) to cover the host latency. Such
pages come from the one-unit shortening with 32-byte chunks and from 4 KB
cuts. A shortened read that would end at a 4 KB boundary would split the last
read in two and need a third page, so with trigger 3 such a read is not
shortened. A frame's first fetch still waits for the previous frame's last
page, so the words of that frame count towards its trigger. The second page
counts in ``DEEP_PAGES``. Smaller triggers serve smaller shares, whose
one-unit pages outlast a round trip. With the second page on every depth-1
channel, 65-byte frames on 384 channels at trigger 1 ran the pool to 128 pages
in ``test=short_frames`` (10 to 12 without it) and aborted in
``test=short_frames_full``. The engine decides the cases in S2 from the read's
size before and after the cut, the frame's remaining units, the 4 KB offset
and the class, so S3 only compares the pages with the depth plus one.

A channel of depth 3 or more with trigger 3 keeps the last two pages of its
depth for a read that starts at a 4 KB boundary, and for a frame's first read
while the chain's tail page came from a read of at most four beats. Its other
reads stop at the depth less two. A frame's last page can hold one word and a
page cut at a 4 KB boundary two, and a read that finds the depth taken by such
pages waits for a free with little more than them and the segment ahead of it.
At 64 channels a word lasts 128 cycles, and with depth 3 the read after a cut
at a frame start aborted at its first word, while the pool, held at 128 pages,
stretched the round trips behind link records. A plain depth of 4 would hold
256 pages on 64 channels. With two pages kept, a read inside a frame has a full
page ahead of it, and the reads that follow short pages go out at once. A first
read behind a tail page of five beats or more has that page ahead of it and
keeps to the plain limit. Frames of 128 bytes are read in one 8-beat burst, so
every read is a first read, and with the kept pages open to all of them every
channel of the 64-channel row took four pages, the pool stayed full and such
frames gave idle results at every seed. The engine reads the tail page's beats in S2 with its
length. The fetch before a read that starts at a 4 KB boundary leaves the
channel unheld, as for the second page of a depth-1 channel. The kept pages
count in ``DEEP_PAGES``. No other row of the class table uses trigger 3 on a
deeper channel.

On such a channel, a read that ends at a 4 KB boundary while its frame goes
on past it waits until at most 12 words are staged ahead of it. The words are those of the
segment, of the copies on their way and of the one page that the channel then
holds, whose beats and copied halves S2 reads with the tail page. The read
from the boundary follows at once and takes a kept page, and when it is the
frame's last read, the next frame's first read takes another as soon as the
header lands. Sent when the page before it was freed, the cut read went out
about 2,900 cycles before the frame's end at 64 channels, and the channel held
three or four pages for most of that time. Twelve words cover the shortest
case, a cut read of one unit (two words) followed by a last read of one word.
The next frame's first data then lands two round trips, about 1,700 cycles,
after the cut read goes out, and (12 + 2 + 1 + 1) x 128 = 2,048 cycles pass
before its first word is requested. In the test below, 8 words or fewer left
every channel dry at that frame start, and 10 words gave about as many idle
results as 12.
A slot read does not wake a channel that holds a page, so the refill's copies
of that page do: a copy that finds the read ready writes the channel's state
with hold cleared in its S4, through the port that a free uses.

The rule shortens the time for which a channel holds three or four pages, but
it does not remove the miss that it was made for. In
``test=class_row_64_depth`` every channel meets its cut at about the same
time, and each then needs two or three pages beyond its first, where
``DEEP_LIMIT`` 96 allows 1.5 on average. At seeds 1 to 10 the test still gives
37 to 63 idle results in its window (67 to 80 at seeds 1 to 3 before the
rule), each the first request of the frame behind the cut. With
``DEEP_LIMIT`` 127, the most that the register takes, it passes 8 of 10, and
``test=class_row_64`` and ``test=class_row_64_cut`` pass at seeds 1 to 10.

The last data read of a frame also reads the next record, as one more beat
behind the data, whenever the burst stays within 8 beats and within its
4 KB. The next record always follows the frame directly, and the engine would
read it next anyway, so this reads no memory that the host does not own. The
channel is then waiting for a header from the issue of that read, exactly as
after a header read, so ``KICK`` and ``SETUP`` see no difference. The header
arrives with the frame's last data, and one landing operation links the page
and parses the header. For a 65-byte frame this saves one read of four, and
two of the engine's eight context operations (a fetch and a header parse).
A read lost in a fabric reset after its data beats but before its header beat
is lost as a whole, so its abort never follows the frame's last word.

The first fetch of a frame waits for the fetch trigger plus one word, and the
words of the previous frame count. With trigger 1 it goes when two words are
staged, so it lands about when the previous frame's last row has been read,
and the frame still has more than a host round trip to start. The segment
counts a staged row as two words, so a last row that holds a single word
lets the fetch go at once. The first fetch used to ignore the trigger. Once
the read before a frame's last read was shortened, such a fetch landed into a
segment still holding the previous frame's words, and its page waited there
for up to two slots of the channel. With 65-byte frames on every channel
that ran the free list dry. A depth-1 channel still waits for its last page
to be copied.

Page rule
---------

A data read takes its page from the free list when its first beat reaches
the router, not when it is fetched, so a read in transit holds no page. The
page joins the channel's chain through the context pipeline once the read's
last beat is written, and from then on the refill sees the whole read. It is
freed when the refill has copied or discarded its last half. The fetch only
counts the read in the channel's depth. We took this rule because the host
round trip of about 850 cycles had dominated the page lifetime (section Page
budget). With the page taken at the fetch, 384 channels of 65-byte frames
need 142 pages and the free list runs dry.

While no page is free, the first beat waits, and with it every later beat,
because all reads share one ID. ``FREE_EMPTY`` counts the engine slots, one
every two cycles, in which this happens. The wait cannot deadlock the block:

* Every page in a chain has landed in full, so the refill can copy it as soon
  as the channel's segment has room, without the R stream.
* A requested channel empties its segment at its slot rate, and the pages of
  a dropping or stopped channel are discarded without any request. Their
  pages are therefore freed in bounded time.
* Only channels that are neither requested nor stopped keep their pages. They
  hold at most one page each plus ``DEEP_LIMIT`` pages together, so as long
  as fewer than 128 - ``DEEP_LIMIT`` (52) of them hold data, pages keep coming
  free. Beyond that the host must stop them.

Pages beyond a channel's first are reserved at the fetch. They count in
``DEEP_PAGES`` from the fetch until their free, and a fetch that would take
``DEEP_PAGES`` past ``DEEP_LIMIT`` waits. This bounds what deep channels keep
while the framer does not request them, and it is the only reservation.
A channel's first page needs none, so a channel can always start.

Channels with an open frame that are not dropping are served before header
reads and first fetches of a frame on every second pick. A continuing frame
that comes late underruns, while a late frame start costs an idle slot. The
other pick keeps frame starts from waiting too long. A first fetch is one
read in three of a 65-byte frame, so three picks in four for open frames, as
we had first, were too few for frame starts.

Reads outstanding
-----------------

Reads in transit cost only a FIFO entry, so the FIFO sets how many reads
can be outstanding. The worst legal case is short frames at the full rate.
A 65-byte frame is 80 bytes of data behind its 16-byte header, read as 32,
32 and 16 bytes, for nine slot words. The last read carries the next header.

.. list-table::
   :header-rows: 1

   * - reads per 65-byte frame
     - reads a cycle at one word in two cycles
     - outstanding over 850 cycles
   * - 4 (separate header read)
     - 4 / 18 = 0.22
     - 189
   * - 3 (header with the last data)
     - 3 / 18 = 0.17
     - 142

The 256 entries leave 114 above the mean. Frame starts bunch, because many
channels reach a frame end within a few hundred cycles, so the margin is
needed. The sustained workload needs fewer reads, since its frames are 64 to
1,518 bytes long.

The engine must also issue the reads. At one word in two cycles a 65-byte
frame gives 18 cycles for three fetches, three landings and the copies, all
through the one context pipeline, which admits one operation a cycle. A
fetch that finds the channel held wastes an operation, so a channel's hold
flag is set by every operation that leaves it unable to fetch, not only by a
failed fetch.

The channels of ``test=short_frames`` run in step, so each reaches its frame
end in the same slot round. In that round every channel needs the landing of
its last read, the copy that frees its page and the first fetch of its next
frame, about 1.5 operations a cycle against the one that the pipeline
admits. Three changes bring the load under one:

* A landing into an empty chain copies its page in the same operation when
  the segment has a free row and no copy is in flight. This removes the
  refill's operation after most landings (1,616 refill admissions in the
  run before, 336 after).
* The header or command fields of an operation travel with it through the
  stages, so several header operations can be in flight. One argument
  register had held each header operation from its take to S3, and the
  header beats waited on it in 1,984 cycles of the run.
* Completion records wait in a 96-entry queue, so several posting
  operations can be in flight. With one register each ``FRAME_DONE`` held
  back the next landing that posts for about six cycles.

A completion stall must not hold a landing, because the R channel and every
read behind it would wait with it (interface, Queue manager completion
stream). Fetching stops once four records wait, and every frame whose last
read is outstanding at that moment still lands and posts a ``FRAME_DONE``.
Their number is not small:

* At the full rate a frame of *W* slot words ends every 2\ *W* cycles, so
  about 820 / 2\ *W* frame ends are outstanding on average, 46 for 65-byte
  frames (*W* = 9).
* Channels that start together reach their frame ends in step. Every
  channel whose last read went out within one round trip then has it
  outstanding at the same time. With 65-byte frames on 384 channels, one
  ``SETUP`` every 8 cycles and 749 cycles of host latency, the frame ends
  outstanding and the records waiting reached 126 together, and at 512
  channels they passed the 127 that the count could hold.
* The full-rate rule admits shorter frames. At 384 channels frames of 9
  bytes already give 4.2 bytes a cycle, which is one frame end every 4
  cycles and about 205 outstanding. At 512 channels 7-byte frames qualify,
  with one frame end every 2 cycles. Only the 256 entries of the
  outstanding-read FIFO bound the count.

A stop of fetching below that bound starves frames that are already being
sent. A stop at 88 frame ends aborted 65-byte frames at both channel counts.
A queue of 264 entries would cover the FIFO, but its 28-bit entries are
flops. A landing that finds no entry therefore leaves its record owed. The
channel keeps one flag, fetches nothing until the record is posted, and its
next pick posts it. A channel that fetches nothing cannot end another frame,
so it owes at most one record, and one flag per channel holds every record
that the queue cannot take. The record's length is still in the chain's tail
page, or in its head and tail fields once the chain has emptied, and bit 59
is kept in the lost flag. The 96 entries are then needed only for records
waiting in normal operation and for ``READ_ERROR`` and ``SETUP_REJECT``,
which still wait for an entry.

Header reads and first fetches of a frame are picked only while fewer of
them are outstanding than a start limit, and fetches of dropping channels
only while fewer than 160 reads of any kind are, to keep FIFO entries for
frames that are already being sent. The start limit is the 254 entries that
picks may fill less a reserve for continuing frames. The reserve is the
number of channels in state data plus the continuing reads outstanding, and
at most 30. Only a channel in state data issues continuing reads, and a
depth-1 channel has at most one outstanding, so the reserve follows the
frames that need it. Frames of one read each never enter state data and
leave it at 0. The channel pick sees these limits on counts that are two
cycles old and leave out the two picks just before it, so the pick alone
lets two header reads and first fetches more than the limit be outstanding.

The start limit comes from the shortest frames of the full-rate rule. With
*N* channels requested evenly at the full rate, each gets one request in
2\ *N* cycles, and frames of *L* bytes whose next record rides on their read
qualify when *L* / 820 is at least 8 / 2\ *N*. That is 9 bytes at 384
channels and 7 bytes from 410 channels on. A frame of up to 32 bytes is read
by one burst at any chunk, so every read of such frames is a frame start. A frame of *W*
slot words ends every 2\ *W* cycles at the full rate, and each start is
outstanding for a round trip of about 820 cycles at 800 cycles of host
latency, so about 820 / 2\ *W* starts are outstanding:

.. list-table::
   :header-rows: 1

   * - frames
     - channels
     - words *W*
     - starts outstanding
   * - 9 to 16 bytes
     - 384 to 512
     - 2
     - 205
   * - 7 or 8 bytes
     - 410 to 512
     - 1
     - 410
   * - 65 bytes
     - any
     - 9
     - 46, with 91 continuing reads

With the full reserve the limit is 224, which covers the 205 starts of
two-word frames mixed with longer frames with 19 to spare. A
channel of such frames can also wait about 700 cycles beyond its round trip
before it runs dry, because its two words last 1,536 cycles at 384
channels. A continuing read at the 32-byte chunk serves four words, so
continuing frames need at most 102 reads outstanding when they have all the
slots. Starts pass 160 only when two-word frames take more than 78% of the
slots, and the frames on the other 22% then need at most 23 continuing
reads. Picks may fill 254 entries, so the full reserve leaves 30 of them to
continuing frames.

Frames of one slot word stay short of the full rate. Their 410 starts do
not fit in the 256 entries of the FIFO, and each frame takes two context
operations (its fetch and its landing), so one frame every two cycles would
need every cycle of the pipeline. Mixed with longer frames they still pass
the limit. Frames of 7 to 16 bytes on 512 channels, a fifth of them one word
long, need 0.3 starts a cycle, or about 246 outstanding at 800 cycles of
host latency. With a fixed start limit of 224 such runs gave data on every
request at 607 cycles and idle results at 700 and 800 cycles, with
``start_full`` set in 11 to 46% of the cycles. With the reserve at 0 they
may fill 254 entries. ``test=shortest_frames_512`` then gives data on every
request at 662, 700 and 727 cycles (seeds 1 to 3 each), but two idle results
at 3 of seeds 1 to 5 at 760 cycles and idle results at seeds 1 to 3 at 800
cycles. The 256 reads that the interface allows do not cover the starts at
the upper end of the host latency, so this case stays short of the full
rate. In a trial with a 512-entry FIFO and a start limit of 440, outside
the interface's bound of 256 reads, frames of 7 to 16 bytes passed at 700 and
800 cycles with up to 371 starts outstanding, for 12,400 more cells in the
engine. Frames of 7 or 8 bytes alone still gave idle results there with no
limit reached, at 0.79 context operations a cycle.

Only the first read of a frame that takes more than one read needs a
length queue entry. A frame of one read keeps its length in the count
field of its context word, which its fetch leaves at the frame length
instead of 0, and its landing reads it from there. Nothing writes the field
before the next header, which comes with that read or after it. A frame of
more than one read has at least 33 bytes (five words) at the 32-byte chunk,
so about 82 such first reads are outstanding at the full rate, and the 128
entries cover them. A 4 KB cut can split a shorter frame, but only once in
4 KB of a chain, or once for each link record.

The limits can hold a channel back for as long as continuing frames keep the
FIFO above 160, which with 512 channels set up lasted for the whole of a
loaded run. While the start limit came and went every few cycles, the pick
also missed channels whose windows were too short for its pipeline. A sweep
therefore steps over the channels, one a cycle, and stops at every channel
that waits for a frame start's read or a drop fetch, held back or not. That
fetch goes ahead of the pick and of doorbell commands, and the sweep rests
for 16 cycles after it, so at most one read in 18 cycles passes the limits
this way. Picks leave the last two FIFO entries to these fetches, so that a
promoted fetch waits for an entry only when two promoted fetches have been
issued since a read last returned. Each channel is reached within CHANNELS x (18 + W)
cycles, where W is the mean wait of a promoted fetch for the operation
register, a read queue entry, a FIFO entry and the channel's own operations
in S1 to S4. In ``test=fetch_waits`` (seeds 1 to 6) 70 to 76% of promotions
waited 0 cycles and 9 to 12% more than 8, almost all for a FIFO entry, with a
mean of 13 to 17 cycles that the long waits of the start-up, before the
first reads return, dominate. Long waits come when no read ends: at seed
28 the head of the R channel waited for a free page for about 6,000 of the
7,000 cycles of channel 323's wait, and reads ended once in about 88 cycles.
No channel can fetch then, so the interface leaves the cycles with
``axi_rready`` at 0 out of its bound of CHANNELS x 25. Outside them the
figure rests on the runs: W has no bound of its own while the FIFO stays
full. Without the limits the sustained
workload collapsed at start-up in the testbench: new frames and dropping
channels filled the FIFO, continuing frames ran dry, and each underrun added
a dropping channel. A data read with header counts as a fetch of a
continuing frame. The limit first counted every read, and 65-byte frames,
whose mean is 142, then held back their frame starts whenever the FIFO
passed 160.

Full-rate rule
--------------

The next header address is known only once the current header has been
read, so a channel gets at most one frame per host round trip. With 800
cycles of host latency and about 20 cycles for the crossings and the header
parse, the round trip is about 820 cycles. When the frame's last data read
has 8 beats or ends at a 4 KB boundary, the next header is read alone after
it, and the frame costs two round trips. A channel's mean frame length does
not bound what it needs: a run of short frames on a channel with a large
share of the calendar outlasts the data it holds ahead, because each of them
costs a round trip. Each backlogged channel is therefore counted as the
smaller of 1 byte a cycle and its shortest frame's length divided by 820 or
1,640 cycles, and the block reaches the full slot rate when every channel's
count is at least 8 bytes times its requests a cycle. A sum is not enough,
because channels of long frames cannot stand in for one whose own frames
fall behind its share of the calendar. With the slots shared evenly at the
full rate, the counts add up to at least 4 bytes a cycle. For example:

* 52 channels of 64-byte frames whose headers ride on their last reads give
  4.06 bytes a cycle, and 103 are needed when every header is read alone.
* 4 channels of frames of 1,640 bytes or more give 4 bytes a cycle, each held
  to 1 byte a cycle by the per-channel limit. Frames of 1,518 bytes qualify
  only while no header is read alone.

A link record costs one more round trip, because the header behind it is
read only once the link has been parsed. The first data behind a link
therefore lands three round trips, about 2,500 cycles, after the last data
read of the frame before the link was issued. Two kinds of channel notice:

* A depth-1 channel with trigger 1 issues that read when its segment holds
  one word. The next frame's first word is requested *w* + 2 slot periods
  later, where *w* is the number of words in the read. At 384 channels three
  round trips need *w* of at least 2. A read of one 16-byte unit can hold a
  single word, so the fetch before it leaves two units for the last read,
  which hold at least three words. Before this rule ``test=workload`` had
  two idle results in its default run, both behind links, and now has none
  on seeds 1 to 5. Two links in a row, or a larger share of the calendar,
  still leave the channel short.
* A channel at the per-channel limit holds at most its depth in pages when it
  issues that read. At depth 20 that is about 2,500 bytes, which last about
  2,500 cycles at 1 byte a cycle, and less while the run is starting. In
  ``test=limit`` (seed 3) channel 192 issued the last read of its frame 1 at
  2,712 ns, 2,413 cycles before that frame's last word. The three round
  trips took about 1,015 ns each at the ports and the block added about
  90 ns between them, so the next frame started 100 ns after the last word
  of the one before and 9 requests were idle. A second link right behind
  the next frame cost 34 more.

The block cannot hide a link on its own, because the link's address is
known only from the record before it. More depth does not help either while
a run is starting. With class 0x0000_0218 (depth 24) and ``DEEP_LIMIT`` 92 in
a local copy of the testbench, ``test=limit`` still left 33 idle results on
seed 3, against 43 at depth 20, because both links fall in the channels'
first frames. With the earlier window of 2,000 requests, seeds 1 to 9 left 0, 0, 42, 0, 1, 0, 14, 24 and 8
idle results, each behind a link (0, 0, 43, 0, 1, 0, 16, 27 and 8 before the
changes of section Reads outstanding). The interface's full-rate rule
therefore allows any channel to run dry between two frames with link
records between them, for at most 820 cycles a link record between the
last word of one frame and the first of the next. A channel
with a smaller share holds its depth ahead for longer, but a link can still
fall where its pages have gone (16 channels of 0x0000_0205 showed such idle
results within the bound). ``test=limit`` and the class rows check each idle
result of a channel deeper than 1 against that bound.

Page budget
===========

A page is in use from the first beat of its read until the refill copies
its last half (section Page rule). By Little's law, the pages in use equal
the page rate times that lifetime. At the full slot rate with 32-byte chunks
a page is taken every 8 cycles. A depth-1 channel with trigger 1 fetches
when its segment holds one word. When its page lands after the channel's
next request, the segment has room for both halves, which are copied at
once, and the page lives about 10 cycles. When it lands before that
request, the segment still holds the word and takes one half. The second
half then waits for the channel's next slot, and the page lives up to one
slot period of the channel (768 cycles at 384 channels). At 800 cycles of
host latency the round trip of about 850 cycles is longer than that slot
period, so most pages live briefly. A faster host brings the landing ahead
of the next request, and page use grows as the host latency falls.

At 800 cycles and with separate header reads, the reference model gave a
mean of 20 pages for the sustained workload at 384 channels and 16 for
65-byte frames.

.. list-table::
   :header-rows: 1

   * - model run, 384 channels
     - pages a cycle
     - mean lifetime, cycles
     - mean pages
     - peak pages
   * - sustained workload
     - 0.127
     - 179
     - 22.7
     - 128
   * - 65-byte frames
     - 0.164
     - 210
     - 34.3
     - 128

The lifetime grew from 107 to 210 cycles for 65-byte frames, because a first
fetch now starts as soon as the previous page is copied (below). The
model's engine issues every fetch at once, so its landings come in bursts
and the pool reaches 128 for short spells. The engine in the RTL spreads its
fetches. At 800 cycles the testbench peaks at 17 to 21 pages for the
sustained workload and at 9 to 10 for 65-byte frames (seeds 1 to 5). A
landing that finds no page waits, as in section Page rule. With the page
taken at the fetch the sustained workload held 121 pages and lost about 4%
of its slots to idle results at frame starts, and the 65-byte frames would
have needed 142.

The testbench plusarg ``+host_latency_cycles=N`` sets the host latency of
``test=workload`` and ``test=stalled_channels`` in core cycles (800 without
it). We ran the workload at six latencies within the interface's bound, at
seeds 1 to 5 each, on the RTL of commit cadfddc with the testbench of commit
4156499. The table gives ``pages_peak`` and ``free_empty`` of the window.

.. list-table::
   :header-rows: 1

   * - host latency, cycles
     - ``pages_peak``
     - ``free_empty``
   * - 800
     - 17 to 21
     - 0
   * - 740
     - 28 to 34
     - 0
   * - 680
     - 84 to 91
     - 0
   * - 620
     - 102 to 108
     - 0
   * - 560
     - 116 to 119
     - 0
   * - 500
     - 128
     - 32 to 98

All 30 runs pass with 5,000 words in the 10,000-cycle window and no idle or
underrun result. The peak triples between 740 and 680 cycles, where the
round trip falls below the slot period of 768 cycles. At 500 cycles the
pool runs dry and first beats wait for a page, yet no request goes without
data.

The first fetch of a frame waits for the trigger plus one word (section
Fetch), so its page lands about when the previous frame's last row has been
read. It then waits for one slot of the channel at most, and the lifetime
bound above still holds. Header reads carried by the last data read take no
page.

The fetch slack of a depth-1 channel with trigger 1 is
2 x 768 - 850 = 686 cycles at 384 channels. It no longer has to cover
queueing for a free page, only the refill's round-robin wait and a landing
that waits behind a full free list.

Waiting-page limit
------------------

The reset value of ``DEEP_LIMIT`` is set by two cases:

* The four channels at the per-channel limit (class 0x0000_0214, depth 20)
  must reach their depth, so together they need 4 x 19 = 76 pages beyond
  their first. With 64 the reference model leaves idle slots at link records.
* Channels that the framer stops requesting keep at most one page each plus
  ``DEEP_LIMIT``. With four such channels of depth 32 among 384, they keep
  4 + 76 = 80 pages and leave 48 to the others.

So ``DEEP_LIMIT`` resets to 76. A workload with more deep channels raises it
and accepts fewer channels left out of the calendar, or the host stops those
channels. The limit is a register like the class table, because the trade
depends on the workload.

The 48 pages cover the peak of the sustained workload (384 channels) at
host latencies of 740 cycles and above, where it needs at most 34 pages. At
680 cycles and below it peaks at 84 pages or more, so the 380 running
channels can take every page left to them. ``test=stalled_channels`` shows
both cases. Its four deep channels hold their pages (``DEEP_PAGES`` at 70 or
more) for 827 to 836 cycles after warm-up, and only 185 at 800 cycles and
seed 2. That time ends 63 to 72 cycles into the judged window, once the
``STOP`` packets have freed the deep pages. On the same commits and seeds
we sampled ``PAGES`` less ``DEEP_PAGES`` and counted ``FREE_EMPTY`` in that
time, in a local copy of the testbench that samples them every cycle. The
figure includes the first pages of the deep channels, and with
``DEEP_PAGES`` at 76 a figure of 52 means that all 128 pages were in use.
The ``PAGES`` peak covers the whole window, most of it after the ``STOP``
packets.

.. list-table::
   :header-rows: 1

   * - host latency, cycles
     - ``PAGES`` less ``DEEP_PAGES``, peak while held
     - ``FREE_EMPTY`` while held
     - ``PAGES`` peak in the window
     - runs passing
   * - 800
     - 1 to 16
     - 0
     - 71 to 80
     - 5 of 5
   * - 740
     - 9 to 18
     - 0
     - 80 to 81
     - 4 of 5
   * - 680
     - 23 to 52
     - 0 to 8
     - 80 to 81
     - 3 of 5
   * - 620
     - 52 to 55
     - 38 to 56
     - 101 to 103
     - 3 of 5
   * - 560
     - 52
     - 20 to 92
     - 110 to 127
     - 4 of 5
   * - 500
     - 52
     - 81 to 96
     - 120 to 126
     - 3 of 5

The running channels had no idle or abort result while the deep channels
held their pages, at every latency, and none in any window that completed.
At 620 cycles and below first beats waited for a free page, and the running
channels still got data on every request. This covers about one calendar
round with the pages held, not a sustained state.

Every failing run fails on the restarted channel 288 after its ``STOP``
(RTL of commit a408cca, testbench of d9a3300). At seeds 4 and 12 its
restarting ``SETUP`` is rejected about 10 cycles after the page of its last
read was freed: the engine's accept also waits for the refill's discard of
that page, which the interface does not list. At seeds 2 and 20 a copy of
the channel at the per-channel limit waited 15 and 22 cycles in the refill
behind urgent copies of channels 295, 297 and 298, which are requested once
a round, and the segment ran empty (word 142 and word 56 of frame 15), during
or just after a hold of ``ARREADY``. At 800 cycles ``stalled_channels``
passes at seeds 1 to 20, at 740 and 600 cycles at seeds 1 to 10, and at 680
cycles at 16 of seeds 1 to 20.

.. include:: models.rst

Aborts and dropping
===================

A frame is aborted for one of three reasons:

* an underrun, found by the slot reader
* a data read with an error response
* a data read lost in a fabric reset

In each case the abort is placed in the channel's data stream at the point
where the data stops. For an underrun the reader returns the abort result,
sets the channel's dropping flag and raises the abort event. For a failed or
lost read, the page of that read receives an abort-marker row in place of
its data. A read with an error response has its page from its first beat. A
read lost in a fabric reset keeps the page that its first beat took, or
takes one from the free list during the drain. The refill copies the marker into the segment in order,
and the reader returns the abort result when it reaches the marker, so
earlier data of the frame is sent as usual. The marker takes the place of
the 32-byte row that holds the first missing or failed beat. A marker in the
first row of a frame means that the framer has not seen the frame's ``sop``
word. The refill then discards the frame without a marker, and no abort
result is sent.

While a channel drops, the refill takes its rows through the normal copy
loop but writes nothing into the segment, and it frees each page at its last
row as usual. Dropping ends at the first page that starts a frame, so the
channel resumes at its next record. After an underrun or a read error the
engine keeps fetching the aborted frame to its end. This costs host
bandwidth, but each page keeps a single owner and no frame identifier has
to pass between the units. Only the refill frees pages, whatever the cause.

Each abort sets the channel's sticky abort flag in the host interface and
counts in ``ABORTS``. The host interface scans the flags and posts one
``ABORT`` record per flagged channel, so the slot reader does not wait for the
completion stream.

Stopping a channel
------------------

``STOP`` (interface, section Stopping a channel) acts in three places:

* Two cycles after the packet is taken, the slot reader clears the channel's
  row-valid bits and half bit, and the refill sets the channel's stopped flag.
  The reader merges the clear into a request read in the same cycle and
  forwards it into a decision in the same cycle, exactly as it does for a
  refill commit, so a request sampled at the packet's edge or later finds no
  row of the old chain. The open bit is kept, so the first request after the
  ``STOP`` closes an open frame with an abort, through the usual underrun
  path.
* While the stopped flag is set, the refill copies the channel's pages in the
  normal loop but commits no row, sends no skip abort and frees each page at
  its last half. Its segment is empty after the clear, so the channel stays
  eligible until every landed page is gone.
* The engine's command operation sets the channel's state to stopped, which
  is never picked. A header read still outstanding is counted in the
  channel's page count until it returns or is lost, so that ``SETUP`` is
  accepted only when the count is zero. Data reads still outstanding land
  and are discarded like staged pages. ``FRAME_DONE`` comes from the landing
  of a frame's last read, so a frame whose last read was issued before the
  ``STOP`` still gets its record.

The accepted ``SETUP`` clears the stopped flag in the refill. It cannot meet a
landing of the old chain, because it needs a page count of zero.

Reset of one domain
===================

The interface, sections Core reset alone and Fabric reset alone, gives what
each reset does at the ports. Inside the block:

* Fabric reset alone. The core side sees the fabric domain in reset through
  a synchronized flag and stops issuing. It keeps its issued reads in order,
  and each read whose beats have not all reached it is lost. A lost header
  read is issued again. A lost data read keeps the page that its first beat
  took, or takes one from the free list in the drain, and the page table
  lands an abort-marker row in it. The engine posts the frame's
  ``FRAME_DONE`` with the lost bit, in order among the channel's records, and
  moves the record pointer past the rest of the frame. The pages of lost
  reads go through the refill like any other page, and the refill frees
  them.
* Core reset alone. Every core register returns to its reset value, which
  stops all channels and frees all pages. The fabric side sees the core in
  reset through a synchronized flag. It completes an AR handshake already
  offered, keeps ``axi_rready`` at 1 and drops beats until its count of beats
  owed is zero, and only then resets its side of both crossing FIFOs. It
  issues nothing until the core side is out of reset.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty, setup / hold
     - drives
   * - ``clk_core``
     - south edge, at the slot pins
     - 1.25 ns
     - 37 / 8 ps
     - all units except the fabric side of ``txbm_axi_bridge``
   * - ``clk_fabric``
     - north edge, at the AXI pins
     - 1.0 ns
     - 30 / 8 ps
     - fabric side of ``txbm_axi_bridge``

The clocks are asynchronous to each other. Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_fabric``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.25 ns
     - 1.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

The design has full scan in 16 chains, split by clock domain so that no
chain crosses clocks. Chains 0 to 11 are on ``clk_core`` and chains 12 to 15
on ``clk_fabric``. The first synthesis at 384 channels has 25,096 flops,
nearly all on ``clk_core``, so a core chain holds about 1,900 flops. The
fabric chains hold only the fabric side of the bridge.

Clock gates come from ``txbm_clock_gate``, a wrapper around the kit's ICG
cell, with ``scan_en`` on its test enable, so gated flops also shift in
``shift``. They sit on registers that load once in several cycles:
pipeline rows and words, FIFO entries and posted writes. Per-channel state
(13 bits a channel in the engine, 14 in the slot reader) and the fields of
each page are written on an enable in the RTL, and synthesis gives each
such enable its own gate (``clockgate`` in the flow's synthesis script, one
ICG for each distinct enable). The flow then joins those gates' test
enables to ``scan_en``, as the RTL does for its own gates. In RTL
simulation the 1,920 per-channel and per-page gated clocks took most of the
time, and an enable mux in their place costs about two cells a flop, since
the kit has no enable flop. The slot reader's half bit has the stop as a
second writer and stays on a plain enable.

The kit's scan flops have no asynchronous reset. All flops therefore use a
synchronous reset, and only the two ``txbm_reset_sync``
instances use flops with an asynchronous reset. Each asserts its reset at
once and releases it after two edges of its clock, and ``test_mode``
bypasses it so that the reset pin reaches the reset net directly in test.

Clock insertion
---------------

``clk_core`` enters on the south edge at the slot pins, about 330 um from the
west edge (from the unit shares of the floorplan). The farthest sinks are in
the host region at the north-west corner, about 430 um away along the routing
directions. A buffered trunk at about 0.8 ps/um gives 350 ps, and three levels
of local tree add about 100 ps, so we expect about 450 ps of insertion delay
at SS. ``clk_fabric`` reaches only the fabric side of the bridge next to its
pins, and we expect about 150 ps. Insertion delay does not shorten the port
budgets, which count from the mean arrival at the port registers. It costs
derate instead: 5% on each side of the part of the tree that two registers do
not share. A path between the far ends of the core loses about 45 ps, and a
local path such as the status read about 15 ps.

Crossings
---------

``txbm_axi_bridge`` holds two ``txbm_async_fifo`` instances with Gray-coded
pointers, each pointer synchronized by ``txbm_sync``.

.. list-table::
   :header-rows: 1

   * - FIFO
     - direction
     - depth
     - content
   * - AR
     - core to fabric
     - 8
     - read requests
   * - R
     - fabric to core
     - 16
     - read beats with their response

The R FIFO holds two full bursts, which covers the pointer round trip of
about eight beats (two synchronizer stages each way and a cycle on each
side), so beats stream at the core's rate. The reset-state flags of each
domain cross through ``txbm_sync`` as well.

Every path between the domains (pointers, FIFO storage read by the other
clock, reset-state flags) is bounded by ``set_max_delay 1.0`` with
``-ignore_clock_latency`` and has its hold check removed with
``set_false_path -hold``. The bound is one period of the faster clock. The
bits of a Gray pointer then arrive within one sender period of each other,
and a FIFO word settles long before the pointer that announces it has passed
two synchronizer stages. We use no clock groups and no blanket false paths.

Floorplan
=========

In the plan, the height of the core follows from the macros. All of them
stand 84 um tall (the two context macros are stacked) and sit against the
north core edge, and an 18 um strip of logic along the south edge carries
the slot nets between the two halves of the status array. That gives
102 um, and the 4:1 outline gives about 410 um of width.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - area (um2)
   * - core
     - 410 x 102
     - 41,820
   * - frame buffer
     - 2 x 33.25 x 84
     - 5,586
   * - segment store
     - 4 x 16.72 x 84
     - 5,618
   * - context store
     - 2 x 16.72 x 42
     - 1,404
   * - macros
     - sum
     - 12,608
   * - cells at 52%
     - 0.52 x 41,820 - 12,608
     - 9,138

This was the planning outline, for about 50,000 cells at 0.18 um2 a cell.
The built design has 114,205 cells after the flow's synthesis, so the flow
sets the outline from the synthesized cell area at 52% and 4:1, as derived
below. The RTL is frozen, and the die outline of that derivation
(484.875 x 124.219 um, 60,231 um2) is the one to join the locked limits.

.. include:: floorplan.rst

Power
=====

The limit is a static drop of 3% per rail at SS, that is 18.9 mV of the
0.63 V supply on each of VDD and VSS. The block is flat and is fed straight
from the chip's bump sites, so its grid takes the whole 3%.

.. list-table::
   :header-rows: 1

   * - load
     - derivation
     - power (mW)
   * - frame buffer
     - 2 x 3
     - 6.0
   * - segment store
     - 4 x 1.8
     - 7.2
   * - context store
     - 2 x 1
     - 2.0
   * - macros
     - sum
     - 15.2
   * - logic, estimate
     - clock 3, data 2, leakage 1
     - 6
   * - block
     - sum
     - about 21

This is about 34 mA per rail. VDD and VSS bump sites alternate on a 50 um
grid, which gives each rail one site per 5,000 um2, about 8 over the core,
so each VDD site feeds about 4 mA. The four segment macros and the status
array between them draw about 10 mW next to the slot pins, which makes that
region the hot spot. We split the 18.9 mV as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - share (mV)
   * - M9 and M8 from the bump site down to M6
     - 6
   * - M6 and M5 straps down to the macro pins and the rail vias
     - 5
   * - via stacks and the M2 and M1 rails
     - 4
   * - reserve for the typical-only macro views and the ECO
     - 3.9

The rails get the smallest share because a rail carries only about
0.15 uA per um of row. The macros' current enters at their M4 pins from the
M5 and M6 straps and does not flow through the rails.

Late kit update
===============

The first sign-off is set up so that the later ECO can close without moving
macros, pins or the outline:

* Flops and clock gates are LVT only, so the ban on SLVT sequential cells
  removes none of them. SLVT is kept to combinational cells, at most 32% of
  instances.
* Setup slack at SS is at least 30 ps at the first sign-off. In an 850 ps
  stage, about 200 ps of delay comes from wire capacitance. The wire mix is
  about half M1 to M3 (+10%) and half M4 to M7 (+6%), which adds about 16 ps,
  and the wire resistance-capacitance delay of long nets adds about 8 ps more.
* Logic channels stay below 70% routing use after routing, so that cells
  resized by the ban on x1 AOI and OAI cells of four or more inputs, and
  buffers added by the ECO, fit in place.

The ECO (``make kit-eco``) starts from the first sign-off database and
writes its own flow variant. Each banned cell is replaced by the allowed
cell of its family with the same pins and functions: an SLVT flop, latch or
clock gate by its LVT twin, and an AOI or OAI x1 cell by the ``xp5`` drive,
since no flavour keeps x1 and none is stronger. Setup, hold, slew and
capacitance are then repaired with the updated kit by sizing and buffers
only. Unchanged cells stay where they are, and only the nets of new and
changed cells are routed again.

Verification
============

The reference model is a Python transaction model of records, pages,
segments and slots. It computes the full-rate rule, checks the class table
on the sustained workload and counts how often a fetch finds the free list
empty. Two Murphi models, one of the staging protocol and one of the status,
refill and context pipelines cycle by cycle, come before the RTL of the
engine, page table and refill. They are described with the class-table
derivation above, and ``make model`` runs them outside CI. Each counterexample
that they produce becomes a directed case in the testbench run of its area.

The top-level testbench is self-checking and is written from the interface
and this document, not from the RTL. Every response is checked against the
frame data, every completion record against the host's chains, and the
counters against what the testbench saw. Sign-off allows at most twelve
runs, together under 40 seconds, so related cases share a run. A run is
chosen with ``+test=NAME`` and takes the channel count from ``ID``.

Two checks apply in every run:

* The first fetch of a depth-1 channel's frame. The testbench cannot see
  the segment, so it counts the words of earlier frames that had landed on
  AXI before the fetch was presented on AR and were requested after it. A
  depth-1 channel decides a fetch only while it holds no page and no read,
  so all of these words were staged at the decision, and more than the
  trigger plus one fails the run. Words read between the decision and AR
  are not counted, so the check is a lower bound.
* Reads at a fabric reset. A read on AR when ``rst_fabric_n`` falls counts
  as lost, whether or not ``axi_arready`` was high, and it fails the run if
  it is presented again. A read that the block may have decided but not
  presented cannot be seen, so every frame in progress may either lose its
  next read or go on, and each outcome is then held to its own rules.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - passes when
   * - ``workload``
     - all channels backlogged with frames of 64 to 1,518 bytes, ``CLASS0``
       at its reset value, one channel started every 8 cycles, a request
       every two cycles in round-robin order, host reads returning after 800
       core cycles, a window of 10,000 cycles after warm-up
     - all data and counters correct. It prints ``FIGURE slot_words``,
       ``window_cycles``, ``underruns``, ``pages_peak``, ``idles`` and
       ``free_empty`` for the window, and the throughput goal is
       ``window_cycles`` over ``slot_words`` of at most 2.0 with no underrun.
   * - ``limit``
     - 4 channels of 1,518-byte frames in ``CLASS1`` = 0x0000_0214, each
       requested once in eight cycles, 1,000 requests in the window after a
       2,500-cycle lead-in
     - all data and counters correct, no abort, and each idle result of the
       window in a gap between two frames that the interface allows behind
       link records (section Full rate). It prints the idle and underrun
       counts of the window.
   * - ``underrun``
     - a channel at one slot in four whose read stalls in mid-frame with
       pages still in flight, seven slower channels beside it
     - abort of that frame during the stall, its ``ABORT`` record, no abort
       on the other channels, ``PAGES`` back to 0 at the end
   * - ``landing``
     - 4 channels of short frames, host latency stepped in 0.37 ns so that
       rows land in every cycle of a channel's request period
     - the row's data or the result without the row, never stale or
       repeated data. A second phase fails the second read of every 96-byte
       frame on four depth-1 channels (trigger 3, 32-byte chunks), so that
       its abort marker is copied while the frame's first row is read, and
       sweeps the failed beat over every cycle of the request period. Each
       frame must end with exactly one abort, and no abort may follow
       outside a frame. A third phase holds every channel on a staged
       depth-1 frame with its segment above the trigger and no page, and
       runs groups 0 and 1 in turn at the full rate (32 channels of 128- to
       256-byte frames, host reads after 80 ns). Every request of the
       working group must get data
   * - ``overrate``
     - two channels requested every fourth cycle each, one of them with a
       16,383-byte frame
     - data in order up to each underrun, then abort and resume at the next
       frame
   * - ``core_reset``
     - core reset in mid-traffic while a read address waits for
       ``axi_arready``, a doorbell and slot requests on the first edges
       after it, new chains afterwards
     - behaviour of the interface, section Core reset alone, the beats owed
       drained during the reset and registers at their reset values
   * - ``fabric_reset``
     - fabric reset in the middle of a burst with at least three reads
       outstanding, a read issued on the first fabric edge after it
     - aborts at the lost points, ``FRAME_DONE`` with bit 59 exactly for the
       frames that lost a read and in frame order, untouched frames intact,
       no page lost. A second phase builds case C4 on purpose (frame A
       open, B's first data staged and its last burst held back) and checks
       A whole, B aborted with bit 59 and C sent with its own ``sop``. A
       third phase fails a later beat of a frame's second read with
       ``SLVERR``, holds one back across a fabric reset, and fails the
       second row of a frame's first read, and checks each abort at the
       32-byte row of the missing beat. A last phase lets four channels
       that are never requested hold 97 pages, so that the next data read
       lands in page 97 (pages are taken lowest first), cuts that read
       once two of its rows have landed, and checks the abort at word 8,
       ``FRAME_DONE`` with bit 59, the next frame and every page returned.
       Before it, the fabric is reset while a data read of eight streaming
       channels waits for ``axi_arready`` with others decided behind it.
       That read must be lost (abort at its row, or the frame skipped at
       its first row, and bit 59) and never presented again
   * - ``backpressure``
     - ``qm_cpl_ready`` held low for stretches of 200 to 800 cycles
     - slot responses unaffected, record order as specified, ``PAGES``
       within range during traffic
   * - ``registers``
     - every register read and written, unlisted addresses and packet
       types, ``SETUP_REJECT``, ``KICK`` during a header read, parked and
       late-started channels, error responses on header and data reads,
       channel numbers at or above ``CHANNELS``, ``DEEP_LIMIT`` at 0, 2 and
       below ``DEEP_PAGES``, eight channels filling the pool, ``STOP`` on
       parked, stopped and never-started channels, eight channels of one
       frame a page draining the whole pool, and ``STOP`` at every delay
       of 0 to 15 cycles across a row copy, each delay on two of four
       channels
     - reset values, write effects and the outcomes in the interface,
       sections Queue manager doorbell stream and AXI4 read master
   * - ``rules``
     - requests added at random one cycle after a legal request
     - ``RULE_ERRORS`` equal to the requests that broke the two-cycle rule,
       no result for them, all other data correct
   * - ``short_frames``
     - all channels backlogged with 65-byte frames at the full rate
     - no idle or abort result in a window of three calendar rounds
       (2,304 cycles)
   * - ``stalled_channels``
     - four channels of ``CLASS1`` = 0x0000_0220 (depth 32, 128-byte
       chunks) left out of the calendar after warm-up, the others running;
       then ``STOP`` for the four, some on the edge of a request, and a
       restart of one of them
     - no idle or abort result on the running channels in a window of
       three calendar rounds (2,280 cycles), ``DEEP_PAGES`` at most 76,
       and the ``STOP``
       outcomes of the interface (results, reads, ``FRAME_DONE`` records,
       ``SETUP`` rejected while reads are outstanding, restart at the first
       frame without a record). The restarted channel gets three
       1,518-byte frames without link records and is requested at the
       per-channel limit, so from one calendar period after its first word
       every request must get data, with no abort and no idle result at a
       frame boundary

The full-rate windows are as short as their statistics allow, because the
twelve runs must stay within 40 s of simulation together:

* The workload window of 10,000 cycles holds 5,000 requests, 13 for each of
  384 channels. At a mean frame of about 790 bytes, about 50 channels start
  a frame inside it, and frame starts are where idle results have come from
  (section Reads outstanding).
* The 65-byte frames and the stalled channels get three rounds of the
  calendar. For the 65-byte frames that is about 1,150 requests and about
  130 frame ends. The stalled channels keep their 76 deep pages for the
  whole window, and their ``STOP`` cases fall inside it.
* The ``limit`` window of 2,000 cycles is longer than one 1,518-byte frame at
  1 byte a cycle, so each of the four channels crosses at least one frame
  boundary in it.

Bench results
-------------

``signoff run --only lock,design,bench,coverage,mutants`` on the current RTL
passes all 16 bench items, with 99.8% of lines and 99.3% of branches
covered, and catches 29 of 30 mutants over all modules and 16 of 20 in
control logic. The
full-rate runs fail on any idle or abort result in their window, except
that ``limit`` accepts idle results behind link records within the
interface's bound.

.. list-table::
   :header-rows: 1

   * - run (seed 1)
     - window
     - idle results
     - abort results
     - outcome
   * - ``workload``
     - 10,000 cycles
     - 0
     - 0
     - passes, 5,000 data words (2.0 cycles a word), ``pages_peak`` 22,
       ``FREE_EMPTY`` 0
   * - ``limit``
     - 2,000 cycles
     - 0
     - 0
     - passes, 1,000 data words
   * - ``short_frames``
     - 2,304 cycles
     - 0
     - 0
     - passes, 1,152 data words, pages peak at 11
   * - ``stalled_channels``
     - 2,280 cycles
     - 0
     - 0
     - passes, 1,134 data words on the running channels

At commit af11389 the workload gave 2 idle results behind link records and
``short_frames`` 38, limited by the context operations at frame ends
(section Reads outstanding). ``workload`` passes on seeds 1 to 5 and
``short_frames`` on seeds 1 to 6. ``limit`` still gives idle results behind
link records on some seeds (section Full-rate rule). ``stalled_channels``
failed while the testbench changed its calendar in mid-round, which the
full-rate rule does not cover, and ``underrun`` failed at some seeds on a
read queued behind the stalled one.

With the windows above the twelve runs simulate 105 us at seed 1, against
136 us with the earlier windows of 20,000, 4,000 and about 4,600 cycles.
Run one at a time beside a layout job, they took 54 s against 71 s before,
which scales the 49 s measured on an idle machine to about 38 s. The page-97
phase of ``fabric_reset`` adds 2.0 us, for 107 us in all. Summed over the
twelve run logs of the bench check, Verilator's CPU time goes from 37.3 s
to 38.1 and 38.2 s (two runs) with it. On the RTL of commit cadfddc the
workload gives 5,000 words in 10,000 cycles with no underrun and 15 to 24
pages at the peak across seeds 1 to 20.

``limit`` passes on seeds 1 to 9. Its window holds 0, 0, 8, 0, 1, 0, 0, 17
and 8 idle results. Each gap with idle results lies between frames 1 and 2
of its channel, with one link record between them, and is 16 to 80 cycles
long against a bound of 820. The idle result of seed 5 is one of them
(channel 0, a gap of 16 cycles). With the check the twelve runs at seed 1
take 38.2 s of CPU.

``stalled_channels`` failed at 14 of seeds 2 to 20 while a channel could
have only one copy in flight. The restarted channel, requested once in eight
cycles while the other 380 run at the full rate, underran on rows that had
landed 260 to 1,280 ns before the request::

    BENCH FAIL at 12375.725 ns: channel 288 request at 12369.475 ns: abort at word 10 of frame 13, whose data had landed at 12059.870 ns

With the second copy and urgent copies (sections Rows held and Urgent
copies) it passes at seeds 1 to 20, and so do ``limit`` and ``workload``.
The idle results of ``limit`` all lie behind link records.

``limit_fixed`` and ``limit_drawn`` run four channels of ``CLASS`` 0x0000_0214
at the limit. On the RTL of commit 96e939e they aborted inside frames at
seeds 10 (``limit_fixed``), 5 and 6 (``limit_drawn``) of 1 to 20::

    BENCH FAIL at 4545.725 ns: channel 96 request at 4539.475 ns: abort at word 178 of frame 1 at the per-channel limit, where every request must get data (its data landed at 1823.870 ns, 2172 cycles before the request)

A trace of that case showed a plain copy of channel 96. Its request waited
four cycles in the request register behind a landing of the same channel,
with the urgent copies of the other three channels behind it, and in F1
those three went first. The copy would have committed 25 cycles after the
channel became eligible, and the request two words later found the segment
empty. The copy was plain because the channel's word sent in the admission
cycle of its previous copy had not set the urgent flag. With the admission rules of
section Per-channel limit we measured the loop of every copy of the four
channels in a local copy of the RTL that records eligibility and commit,
over seeds 1 to 20 of both runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - urgent copies, longest loop
     - plain copies, longest loop
     - runs with an abort
   * - commit 96e939e
     - 99,811, 21 cycles
     - 1,050, 26 cycles
     - 3 of 40
   * - with the mend
     - 100,749, 16 cycles
     - 162, 19 cycles
     - 0 of 40

The plain copies left are the first ones of each channel after start-up.
A local copy of the testbench that puts the four channels in one group
(channels 0 to 3), or in two (94 to 97), gives no abort at seeds 1 to 20
of either run, with urgent loops of at most 16 and 19 cycles. ``limit_fixed``
still fails at seeds 11 and 19 on the testbench's own check of its host
model, which answered a read after 358 and 355 ns against a latency of 315
and 310 ns, with no idle or abort result. The same check fails on the
earlier RTL. The twelve sign-off runs pass at seeds 1 to 3, and
``fetch_waits`` passes at seed 1 and fails at seeds 2 and 3 with the same
figures as before.

With the checks of the run record Four new bench checks, on the RTL of
commit 4e97cf4, 210 of the 240 runs at seeds 1 to 20 pass:

* ``stalled_channels`` fails at 19 seeds, every time on an abort of the
  restarted channel at the per-channel limit on data that landed 136 to
  1,508 cycles before the request. No idle result at a frame boundary was
  seen.
* ``landing`` fails at 11 seeds on a second abort result after the abort
  marker's, outside a frame, and at seed 1 also on a first fetch with three
  words of the previous frame staged at trigger 1.

Beyond the runs:

* Mutants and coverage are judged by sign-off. The runs together must catch
  the required share of mutants and reach 90% of lines and branches. Both
  are judged only when every run passes. Without the two failing runs of
  the second review they gave 23 of 30 mutants, 16 of 20 in control logic,
  99.2% of lines and 98.7% of branches.
* The same runs must pass on the synthesized and the routed netlists.
* A scan shift simulation of the netlist shifts a pattern through each of
  the 16 chains at 100 MHz and compares what comes out.
* A short four-state simulation in Icarus checks that no control output
  (``slot_rsp_valid``, ``slot_rsp_abort``, ``qm_db_ready``, ``qm_cpl_valid``,
  ``axi_arvalid``, ``axi_rready``) is unknown after reset.

Size
====

``CHANNELS`` may be 384 to 512. Our rule was to count the cells at the
first synthesis and set ``CHANNELS`` to the value in that range whose count
is nearest 50,000. We estimated the cells as a fixed part and a part
per channel, mostly flops (about 17 bits of status, 12 bits of fetch state
and a few flags, some 32 flops a channel). That gave 41,300 cells at 384
channels and 48,000 at 512, which would have chosen 512.

The first synthesis (Yosys, ASAP7 SS libraries, before buffering) gave
86,541 cells at 512 channels and 73,413 at 384, with 25,096 flops at 384
(run record First synthesis and the channel count). Both counts lie above
50,000, so the rule gives 384, which is the default of ``CHANNELS``. The
planned size is corrected to about 73,000 cells rather than cut to fit.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate, 512 channels
     - first synthesis, 384 channels
     - with pages taken at landing, 384 channels
   * - ``txbm_desc_engine``
     - 10,000
     - 25,237
     - 33,285
   * - ``txbm_slot_reader``
     - 18,000
     - 18,433
     - 20,022
   * - ``txbm_page_table``
     - 5,000
     - 13,766
     - 12,440
   * - ``txbm_refill``
     - 5,000
     - 12,343
     - 14,616
   * - ``txbm_axi_bridge``
     - 4,500
     - 5,633
     - 6,110
   * - ``txbm_host_if``
     - 3,000
     - 4,708 (at 512 channels)
     - 4,468
   * - ``txbm_context``
     - 2,500
     - 962
     - 962
   * - whole block
     - 48,000
     - 75,652, flattened
     - 86,056, flattened

The excess over the estimate comes from the per-channel state and its update
logic in the engine and the status array, the outstanding-read FIFO (160
entries, then 256 once pages are taken at landing) and the frame length kept
with each page. The unit counts come from separate Yosys runs and do not add
up to the flat count. The flow's synthesis, with its buffers, gives 110,492
cells and 29,363 um2 for the current RTL, which at 52% and 4:1 makes a core
of 477.0 x 119.1 um.
The slot throughput does not depend on ``CHANNELS``, but the class table
does, because it is derived for the channel count in use.

Core units
----------

The core-clock data path has five units. The context pipeline
(``txbm_context``) is its hub: every read-modify-write of a channel's context
word, of the engine's per-channel fetch state and of the page state goes
through one four-stage pipeline, so each of these has a single writer and no
forwarding is needed between units. The slot reader and the refill meet only
in the status array, whose fields are split by owner. The page table owns the
page state, the free list and the frame-buffer ports.

Channel numbers are decoded from two predecoded halves (bits 8:4 to 32 lines,
bits 3:0 to 16 lines), and every per-channel or per-page read is an AND-OR
tree on the decoded number. The ASAP7 libraries have no multiplexer cell, and
the AND-OR tree is both smaller and shallower than a tree of multiplexers.

Slot reader
~~~~~~~~~~~

``txbm_slot_reader`` holds the status array and answers the framer at a fixed
latency of five cycles.

State kept, per channel (18 bits):

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - writer
     - meaning
   * - row valid
     - 2
     - set by the refill, cleared by the reader
     - the segment row holds staged data
   * - row metadata
     - 2 x 6
     - refill, with the set of its valid bit
     - sop, eop and the frame length modulo 16 (0 meaning 16); the code
       000001 (no sop, no eop, nonzero count) marks an abort row, and 100001
       (sop, no eop, count 1) a marked first row
   * - next row
     - 1
     - reader
     - segment row of the next word
   * - half
     - 1
     - reader, cleared by a stop
     - word 0 or 1 of that row
   * - open
     - 1
     - reader
     - a frame's sop word has been sent and its eop word has not
   * - held
     - 1
     - engine, cleared by a stop
     - a marked first row may not be opened yet

The reader's write-back changes only its own fields and the valid bit of the
row it consumes. It never writes a whole entry (review finding R1). Row
valid, half, open and held are reset. Metadata and next row are not, because a
valid bit guards the metadata, and the refill derives its write row from the
next-row field, so any start value is consistent.

The entries are kept in two blocks of ``txbm_slot_bank``, one for each pair
of segment macros: ``u_half_a`` holds channels 0 to 255 and ``u_half_b`` the
rest. Each block decodes the channel numbers itself, reads its own entries
for the request and for S1 of the context pipeline, and selects the row of
its own macro pair, so only the selected bits pass between the halves.
Synthesis keeps each block as a module of its own, so that the logic
optimizer cannot merge the two halves' read trees. With a flat reader, 881
of the reader's own nets crossed the ``u_seg1``/``u_seg2`` column in the
placement of run m32.

Pipeline, for a request sampled at edge *k* (the end of cycle n):

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - n
     - ``slot_req_valid`` and ``slot_req_channel`` are captured in flops next
       to the pins.
   * - n+1
     - The request is accepted unless the previous edge accepted one
       (``RULE_ERRORS`` is pulsed then) or the channel is at or above
       ``CHANNELS``. The channel is predecoded and the 18-bit entry is read
       into the stage register. A refill commit in this cycle for the same
       channel is merged into the stage register, and a stop clear of this
       cycle is merged after it and wins.
   * - n+2
     - A commit in this cycle for the staged channel is forwarded, and then a
       stop clear of this cycle, which leaves no row and half 0. The result
       is decided, the reader fields and the consumed row's valid bit are
       written back at the end of the cycle, and the current row's segment
       macro is read for every accepted request (the enable needs no
       decision).
   * - n+3
     - The macro output (218 ps) is captured in a 128-bit register behind a
       clock gate enabled only after a read.
   * - n+4
     - The word is selected, bytes past the frame end are cleared, and the
       output registers are loaded. They are 0 except in a response cycle,
       and all of them are reset, because the stages behind them can hold a
       response when the reset is asserted.
   * - n+5
     - ``slot_rsp_*`` are valid for the framer at edge *k* + 5.

Decision in n+2, for the current row (the next-row field, with any
forwarded set):

.. list-table::
   :header-rows: 1

   * - row
     - frame open
     - result
     - effect
   * - not valid
     - no
     - idle
     - none
   * - not valid
     - yes
     - abort
     - underrun: close the frame, set the channel's drop flag in the refill,
       pulse ``abort_set_a``
   * - abort row
     - either
     - abort
     - consume the row, close the frame, pulse ``abort_set_a``
   * - sop, word 0
     - yes
     - abort
     - close the frame and keep the row, which starts the next frame; pulse
       ``abort_set_a`` (safety rule, decision 4)
   * - sop, word 0
     - no, held
     - idle
     - keep the row
   * - sop, or frame open
     - as listed
     - data
     - send the word; consume the row after its last word; close the frame
       on its eop word
   * - no sop
     - no
     - idle
     - drop the row, which belongs to no frame that was started

An eop row holds one word when its byte count is 1 to 8 and two words
otherwise. The write-back at the end of n+2 is seen by a request sampled at
n+2, so the status loop closes within the two-cycle slot period without a
bypass.

Forwarding. A refill commit drives ``commit_*`` from registers, so the
9-bit comparison with the staged channel starts at the beginning of the
cycle. A commit at the end of n+1 is merged into the stage register, and one
at the end of n+2 is forwarded into the decision. A row is committed one cycle
after its segment write is accepted, so a forwarded row is always already in
the macro read at the end of n+2. If the reader consumes a forwarded one-word
row in the cycle of its set, the clear wins.

Stop. The stop pulse also comes from registers and is compared with the
channel in n+1 and n+2 in the same way, so a request sampled at the edge that
takes the ``STOP`` packet, or later, finds no row, and an earlier one gets its
normal result. The clear leaves the open bit alone, so the first request after
a ``STOP`` closes an open frame with an abort through the underrun path. The
clear wins over a commit and over the write-back in its cycle.

Frame start. A frame is opened with its sop row unless that row is marked and
the channel is held. The engine marks the first page of a frame, in the page
table, when the frame's first read is not its last and lands while the
channel may have run dry before that frame. This is the case for:

* the first frame after ``SETUP``,
* a frame behind a link record,
* a frame after a stop record, a reserved record or a header read error,
  which the host answers with ``KICK``,
* a frame after a read of the channel was lost or failed, and
* a frame that starts while the refill drops the rows of the frame before.

The refill carries the mark on the page's first row as the metadata code
100001 (sop, no eop, count 1), which no other row uses, because every row
without eop has count 0. At the marking landing the engine also sets held
when later reads of the channel are in flight. It clears held at the first
later landing or loss of the channel that:

* lands the frame's last read,
* leaves no read of the channel in flight, or
* brings the frame's own pages in the chain to half the channel's depth,
  rounded up, and at most 8 pages.

Until then the marked row stays staged and the channel's requests are idle.
Reads return in order, but each can take the full host latency, so a frame
opened on its first row could underrun at word 16 when its second read lands
more than 128 cycles after the first. Eight pages (1,024 bytes) outlast a
host round trip at the per-channel limit, and half the depth covers one at
the rate for which the class table sizes the depth. Behind link records the
idle results of the hold fall in the gap that the interface allows for them
(section Full rate), which the testbench checks. Other frames are never
marked, because an idle result between two frames without a link record is
an underrun once the channel has sent its first word.

The mark ties the hold to its own frame. The marked page can land while the
last pages of the frame before, or a whole frame that has not started yet,
are still in the chain, and those rows carry no mark and are sent as usual.
The count of the frame's own pages restarts at every first page (the page
table's run field), so the pages in front do not end the hold early.

The page count of the channel includes those pages in front, so it cannot
tell whether a read is in flight. Each page instead keeps the units of its
frame landed up to and including it (the page table's units field), and a
landing compares them with the bytes that the frame's fetches have
requested, which is the frame length less the count field of the context
word. A later read of the frame is in flight when the count field is 0 or
more units were requested than have landed. A later read that lands into an
empty chain cannot know the units of the pages already freed, so it stores
0, and the test then falls back on the page count and the run. That is
exact there, because no frame is in front once the chain has emptied, and
the held row keeps the segment from taking the frame's later pages.

Each channel has at most one marked row not yet sent, so that a held bit
never stops the row of an earlier frame whose hold has ended. The engine
keeps a marked flag per channel. A marking landing sets it, and the reader's
``consume_marked``, sent with the sop word of a marked row, or an accepted
``SETUP`` clears it. A frame that lands while the flag is set is not marked.
The flag is read in S1 with the channel's other flags, as are the fresh flag
and the refill's dropping flag. An accepted ``SETUP`` sets the fresh flag,
and so do a header that is not a frame header (link, stop, reserved or
failed, read alone or behind a data read), a lost header read and a lost or
failed data read. The landing of a frame's first read clears it. The
dropping flag is not copied, so a drop counts only while it lasts. The mark
is decided in S2, because a merged copy (section Refill) takes the page's
fields from the offer in that stage.

The held bit is written from S4 registers in the cycle after the landing's
S3. A copy merged into that landing commits its row three cycles later at the
earliest, so no request sees the sop row before the bit. A bit left set by a
``STOP`` that met the landing is overwritten by the first landing of the new
chain, which always lands into an empty chain.

Signals to and from the reader:

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``commit_valid``, ``commit_channel``, ``commit_row``, ``commit_meta``
     - refill, reader
     - set a row valid with its metadata (from registers)
   * - ``commit_double``, ``commit_meta_other``
     - refill, reader
     - the other row is set in the same commit, with its own metadata
   * - ``segment_read[3:0]``, ``segment_address``
     - reader, refill
     - the slot read of this cycle, which the refill's macro mux obeys
   * - ``segment_free``, ``segment_empty``
     - reader, refill
     - per channel: a row is free, both rows are free, for the refill's pick
   * - ``s1_write_row``, ``s1_empty``
     - reader, refill
     - of the channel in S1 of the context pipeline: the row the next copy
       must use (next row XOR its valid bit), both rows free
   * - ``s1_rows``, ``s1_half``
     - reader, engine
     - of the channel in S1: row valid bits and half, for the fetch trigger
       and SETUP
   * - ``s1_busy``, ``s1_coming``
     - refill, engine
     - of the channel in S1: a copy is in flight, and the rows (0 to 2) that
       the copies in flight will stage, from the copy queue and F1 to F4
   * - ``drop_set``, ``drop_channel``
     - reader, refill
     - an underrun, registered
   * - ``consume_valid``, ``consume_channel``, ``consume_words``
     - reader, engine and refill
     - a data word was sent and this many words are left (rows counted as two
       words), registered
   * - ``consume_marked``
     - reader, engine
     - the data word sent was the sop word of a marked row, registered
   * - ``abort_set_a``, ``abort_channel_a``, ``event_rule_error``
     - reader, host interface
     - one abort result sent; one request ignored
   * - ``start_valid``, ``start_hold``, ``start_channel``
     - engine, reader
     - set (``start_hold`` 1) or clear the channel's held bit (from
       registers)
   * - ``stop_valid``, ``stop_channel``
     - host interface, reader and refill
     - clear the channel's row-valid bits, half bit and held bit at the end
       of this cycle (from registers)

The flags that are read for one channel at a time are selected in the unit
that holds them, by the channel number in S1, and only that number and the
selected bits run between the units. The status array stands between the
segment macros and the refill and engine stand west of the frame-buffer
macros, so 384-bit vectors between them crossed the macro columns, where only
M6 runs east to west (route of run e3).

Context pipeline
~~~~~~~~~~~~~~~~

``txbm_context`` owns the two context macros and the pipeline control. The
engine's and the refill's own logic hang on its stages.

Context word: record pointer in bits 63:28, frame byte count in 27:14, chain
head in 13:7, chain tail in 6:0. Channel bit 0 picks ``u_ctx0`` or ``u_ctx1``
and bits 8:1 the word. When a chain is empty the head and tail fields hold the
length of the frame whose last page was freed, so that the engine can still
name the frame (see the engine).

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - admission
     - One request is granted, from the engine or the refill. An engine
       request waits while its channel is in S1 to S4 or has a posted write,
       a refill request while its channel is in S1 to S3, and a read yields
       to a posted write of its bank that must go in this cycle. The granted
       channel's bank is read.
   * - S1
     - The macro output is captured (behind a clock gate), or the bank's
       post register for a refill admitted behind a write-back of its own
       channel. The engine reads the channel's fetch state and the reader's
       valid and half bits.
   * - S2
     - The page table is read at the head (refill) or at the tail or a given
       page (engine). The engine sizes a data fetch.
   * - S3
     - The owner of the operation decides the new word and its side effects.
   * - S4
     - The word is written when changed, or posted when its bank is read in
       this cycle. The fetch state and the page state are written.

Bank rule. A read and a write to one single-port context macro in the same
cycle would collide, which the pipeline model could not show with its two
channels. The read goes first. An S4 write that meets a read of its bank is
posted in a register of that bank and written in the next cycle in which the
bank is not read. It is forced in, and holds the bank's reads back, when the
next S4 write of the same bank arrives or when it has already waited one
cycle. An engine operation is not admitted for a channel with a posted write,
so its read never finds a stale word. A refill operation is admitted behind
the write-back of its own channel, in S4 or posted. Its read posts the S4
write, or keeps the post, and S1 takes the word from the post register. A copy
that waited for the write instead lost one or two cycles of the loop that a
frame's first row after a last row of one word must meet (specification,
section Per-channel limit). The two macros have separate write-data buses,
because a posted write of one bank and the S4 write of the other can go in the
same cycle. When the read simply yielded to every S4 write of its bank, as
before, the engine's request waited on a bank in 906 of 5,120 cycles of
``test=short_frames`` (seed 1), and in 766 cycles the admission stood idle
while a request waited. With the post the admission stood idle in 129 of 4,363
cycles, measured the same way.

Arbitration. When both requests can enter, the refill goes first. A copy feeds
the segment directly, and at a frame start the copy of the previous frame's
last page frees the page that the first fetch waits for. The engine cannot
starve, because the refill has at most four operations in flight and passes
one into F1 every two cycles. With priority alternating, as before,
``test=short_frames`` left 71, 74 and 95 idle results on seeds 1 to 3, and
with the refill first 59, 61 and 69. An engine request also waits while the
refill waits for the same channel, so a run of engine operations on one
channel cannot hold back its copies. A channel can enter once in five cycles,
or later when its write was posted, and a refill of the channel once in four.
The pipeline never stalls after admission, which lets each unit keep shadow
registers aligned to the stages.

Page table
~~~~~~~~~~

``txbm_page_table`` holds, per page (44 bits): next page (7), frame length
(14), beats minus one (3), first page of its frame, last page of its frame,
pages of its frame ahead of it in its chain (3, up to 7), units of its frame
landed up to and including it (6, 0 when unknown or above 63), the frame
start mark (section Slot reader), halves landed (4), halves copied (3) and lost.
The length, beat count, run of pages, mark and flags are written when the
page is linked into its chain, behind one clock gate per page, the next
field behind another, and the progress fields
(landed, copied, lost) behind a third. The progress fields are cleared when
the refill releases the page and at reset, because the beats of a read land
before its page is linked. The other fields need no reset, since linking
writes every field that is later read.

Free list: a 128-bit map, reset to all free. The lowest free page is
registered as a candidate each cycle (each half of the map is encoded on its
own and the halves are joined behind the registers), and the spare register loads the
candidate whenever it is empty or taken. The router takes the spare with the
first beat of a data read, or for a lost read in the drain (section Descriptor
engine). A candidate is stale for the cycle after a load and is not used then.
A released page returns to the map only when the refill has captured its last
row (``free_valid`` from F3), because the router can take it again within a
few cycles and the copy of that row may still wait in the refill's queue.
``pages_in_use`` counts takes minus returns.

Frame buffer. Page *p* owns rows 4\ *p* to 4\ *p* + 3. Half *h* of a page (a
16-byte beat) is in row *h*/2; the bank is row bit 0 XOR page bit 0 and the
word address is {*p*, row bit 1}. A phase flop toggles every cycle. The writer
owns the bank equal to the phase and the refill the other one.

Writer. The macro has no write mask, so each write covers a whole row. An even
beat that another beat follows (``write_pair``) is only kept in a register,
and needs neither the bank nor the page yet. The odd beat then writes the row
with both halves. An even beat that ends its read writes itself into both
halves. A row whose bank is not the writer's in its cycle is posted in a
256-bit register and written in the next cycle, when the bank is, so the beat
is taken at once. Only a row that meets a posted row waits one cycle. Landed is
set to the half index plus one with each write. An error beat writes nothing
and marks the page lost. A loss with ``lose_clear`` also sets landed to 0.

Read port: the pipeline port in S2 (all fields).

Refill
~~~~~~

``txbm_refill`` keeps six flags per channel: ready (the head page has work
for the copy loop), busy, single and urgent (specification, sections Rows held
and Urgent copies), dropping, and stopped (set by a ``STOP`` pulse, cleared
when a ``SETUP`` for the channel is accepted). A stopped channel's segment is
cleared by the same pulse, so it stays eligible until its pages are gone.
Whether the segment is empty comes from the reader as a per-channel vector
(``segment_empty``), next to ``segment_free``.

The per-channel logic of busy, single and urgent only applies sets and
clears on decoded channel numbers. Whether another copy of the same channel
is in flight is decided centrally, by comparing one channel number with the
operations in S1 to S3, the five queue entries and F1 to F4.

Pick. Four stages overlap, so a pick can come every cycle:

* Every cycle, three summaries of the live vector are registered per group:
  an OR over its eligible channels, an OR over its eligible urgent channels
  without the urgent request that waits in the request register, and
  whether two or more of those are set.
* The next group of 32 is chosen round-robin over 16 groups from the
  registered summaries, among the urgent groups that are open only while
  there is one, and registered as a one-hot grant with an urgent bit. An
  urgent group is open when none of its urgent grants is in the next stage,
  the group stage or its first cycle in the request register, or when one
  is and the group has two urgent channels.
* On the next advance, that grant selects the group's 32 live eligibility
  bits (only the urgent ones for an urgent grant) and its pointer, which are
  registered.
* A channel is picked from the registered bits, round-robin with a pointer
  per group that holds the last grant.

Both picks work the same way: the lowest request above the last grant wins,
else the lowest request. The requests above the last grant are placed below
all requests in one 64-bit vector, so a six-level prefix OR finds the winner
without comparators, an adder or a zero test, and the prefix is also the mask
of the next pick in that group, which is loaded directly when the same group
comes round again. A channel is marked busy only when the context pipeline
admits it, so the bits are loaded without the channel picked in the same
cycle and without the one waiting in the request register. A plain pick
waits while four credits are taken (request register, S1 to S3 and the copy
queue), and an urgent pick while five are. The busy and dropping flags also go to the
engine (see the fetch trigger and the engine's pick), and so does
``copy_rows``, the number of segment rows that the operation in S3 copies
(0, 1 or 2), which the engine's hold check of a freed page counts.

Decision in S3, on the head page (copied *k*, landed *L*, beats *B*):

* *L* > *k*: copy half *k*. If the segment was empty in S1, *k* is even and
  half *k* + 1 has landed too, both halves go in one copy (a double copy).
* *L* = *k* and the page is lost: the lost part is reached. If *k* = 0 on the
  first page of the frame, the frame is skipped silently (``abort_set_b``),
  otherwise an abort row is written. Either way the channel starts dropping
  and the page is freed.
* otherwise nothing is left to do and ready is cleared.
* The page is freed at its last half: the head advances to the next page in
  the same write, or the chain becomes empty and the head and tail fields
  keep the frame length. The engine's page count drops in the same S4.

Ready is rewritten in S4. It stays set when more halves have landed or the
page is lost, and after a free while the chain has pages. A page of a stopped
channel, or a page of a dropping channel that does not start a frame and is
not lost, is released in one operation without a copy, since all its rows
would be discarded. The flags for this are read in S1. A drop or stop that
comes later only means that the page is copied and its rows discarded in F3
as before. A landing notice
sets it. The notice comes from S4 registers of the engine's landing or loss
operation, which links the page in the same S4, so the refill never sees a
landed page outside its chain. That operation and a refill operation on the
same channel are never in the pipeline together, so the notice cannot fall
between the refill's read of the head and its rewrite of ready, and the
refill needs no check for it.

Merged landing. In S2 of a landing operation the engine offers the page to
the refill when the chain is empty, the segment has a free row, no copy of
the channel is in flight, the read had no error and the channel is not
stopped. The refill takes the offer when the channel is not dropping or
stopped and its copy credits leave one for a pick of the same cycle. It then
loads its S3 page registers from the engine's fields, the frame start mark
among them, instead of the page table (all halves landed, none copied),
decides the copy in S3 as for its own operations, and pushes it into the
copy stages. In S4 it writes the copy
count or releases the page, sets busy (and single when the copy holds one
row), clears urgent and writes ready. The
engine's S3 sees the merge and the release from refill registers, so the
context word and the engine state are written once, by the landing. Without
the merge every landing was followed by a refill operation on the same
channel, and with 65-byte frames on every channel the copy that freed a
frame's last page reached the pipeline too late for the next frame's first
fetch.

Copy stages after S3:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F1
     - Frame-buffer read in the refill's bank phase. It waits while F2 is
       full, except in a cycle in which the slot read takes a segment macro,
       and a plain read waits while an urgent operation in S3 takes F1 from
       it. A five-entry queue in age order takes operations that do not go
       straight in, and F1 takes its oldest frame end first, then its
       oldest urgent entry (specification, section Urgent copies).
   * - F2
     - The 256-bit row is captured; the copied half (and the other half of a
       double copy) are kept.
   * - F3
     - Segment write, to macro {channel bit 8, row}. The slot read wins the
       macro and comes at most every other cycle, so a write waits at most
       one cycle. An abort marker writes no data but waits for the slot read
       of its row's macro in the same way. The drop and stopped flags are
       sampled here, together with a drop or a stop pulse of the same cycle.
       A released page goes back to the free list from here.
   * - F4
     - Commit to the status array, one cycle after the write. Busy and
       single are updated. A first row of a frame clears dropping and is
       always committed; an abort row or a skip sets dropping; other rows
       are discarded while dropping. Nothing of a stopped channel is
       committed, and its skips are not reported.

An underrun decided in the cycle in which a row of the same channel is in
F3 does not see that row, whose commit comes a cycle later, and its drop
reaches F3 only in the next cycle. That request reads the segment macro of
the channel's next row in the same cycle, and the row in F3 is that next
row, so a copy waits for the read and then samples the drop. An abort marker
waits in the same way. Without the wait, a marker committed after the
underrun gave a second abort result after the frame was closed. A stop pulse clears the reader's rows at the end of
its cycle. A commit in that cycle is cleared with them, and the F3 check of
the same cycle covers the commit after it. The page is released in S4 while
its last half is read in F1 one or more cycles later, so it returns to the
free list only from F3.

The segment write register F3 cannot be overrun (model finding M1). A slot
read holds a segment macro at most every second cycle, so a write waits at
most one cycle. F1 starts a read while F2 is empty, or while F2 holds a read
and the slot read takes a macro in that cycle. In the second case the read in
F2 reaches F3 in a cycle without a slot read and writes at once, so F3 is
free whenever data arrives. The two reads then use both banks, because the
refill owns one bank a cycle. The pipeline model still starts F1 only while
F2 is empty, so it does not cover reads back to back.

A plain read in F1 does not start in a cycle in which the urgent operation in
S3 sends it back to the queue and takes its place, so the urgent operation
never finds F2 full behind a plain read. An urgent operation that a frame
end sends back is marked in the queue and is not sent back again
(specification, section Urgent copies).

Unloaded, a copy commits 11 to 13 cycles after its channel becomes eligible.
The specification (section Per-channel limit) derives what a channel at the
limit needs and what urgent copies are guaranteed under load.

Descriptor engine
~~~~~~~~~~~~~~~~~

``txbm_desc_engine`` keeps, per channel, a fetch state (3 bits), a rate class
(3), a page count (6), a chain flag, a lost flag and an owed flag behind one
clock gate per channel, and a hold flag. The page count covers pages staged
and reads in flight, and the chain flag says whether the channel's chain
holds landed pages. The owed flag marks a ``FRAME_DONE`` that found no record
entry (section Completion records below).

.. list-table::
   :header-rows: 1

   * - state
     - code
     - meaning
   * - new
     - 000
     - never set up since reset (the only state that is reset)
   * - parked
     - 001
     - at a stop record
   * - wait
     - 010
     - header read outstanding
   * - kicked
     - 011
     - header read outstanding, a KICK arrived
   * - data
     - 100
     - frame partly requested
   * - first
     - 101
     - frame parsed, no data requested
   * - header
     - 110
     - next header to be read
   * - stopped
     - 111
     - taken out of service by ``STOP``, never picked

Pick. A channel is a candidate when it is in state header or in a data state
and not held. A data candidate also needs either no page at all or room under
``DEEP_LIMIT``, and a first fetch needs room in the length queue (below).
Channels in state data that are not dropping in the refill go first on every
second pick. The others compete with them on the other picks, under two
limits:

* Header reads and first fetches are picked only while fewer of them are
  outstanding (``start_count``, counted from the FIFO push to the end of the
  read's routing) than the start limit (``start_limit``). The limit is 254
  less a reserve for continuing frames, which is the number of channels in
  state data (``data_count``) plus the continuing reads outstanding, and at
  most 30 (``START_RESERVE``).
* Dropping channels fetch only while fewer than 160 reads of any kind
  (``DROP_LIMIT``) are outstanding, because a dropping channel that fetches
  away its frame at full speed would fill the FIFO for the others.

Both flags (``start_full``, ``drop_full``) are registered and reach the
channel pick through the group summary and the loaded group bits, so they
leave out the two picks just before it. The pick alone lets up to two header
reads and first fetches more than the limit be outstanding.

Sweep. ``sweep_q`` steps over the channels, one a cycle, and registers
whether its channel is in ``limited_ready``: header ready or in state first
with fetch room while ``start_full`` is set, or dropping with fetch room while
``drop_full`` is set. At such a channel the sweep stops and promotes it. The
channel is checked again a cycle later (``promote_still``), and its fetch
operation then enters the operation register ahead of the pick
(``promote_go``) as soon as fetches are allowed, no router operation or
command claims the register, and the channel is not in the operation
register or in S1 to S4. The sweep then rests for 16 cycles (``SWEEP_GAP``)
and goes on with the next channel. A promotion whose channel is no longer
held back is dropped without a fetch.

A frame whose next read comes late underruns, while a late frame start costs
only an idle slot. Without these rules the sustained workload collapsed into
underruns at start-up. The limit used to count every read, which held back
frame starts of 65-byte frames whenever the FIFO passed 160, although only
one read in three of such a frame is a start. With three picks in four kept
for open frames, first fetches got a quarter of the picks and needed a
third.

The pick has the same three stages as the refill's. A picked channel's hold
flag is set in the cycle after the pick (``mark_valid``, decoded from the
operation register) and rewritten by the fetch's own S4 write, so the channel
leaves the eligible vector at once instead of after its S4. The 32 bits of the
chosen group are also loaded without the channels that have an operation in
the operation register or in S1 to S4. A fetch that finds nothing to do still
writes the state, to release the hold that the pick set. The pick runs while
the completion register is empty, no fabric reset is pending or draining, the
read queue and the outstanding-read FIFO have room for every fetch in flight,
counting one that waits in the operation register, and the operation register
is free. The FIFO check is registered with one entry to spare for the pick of
its cycle, which keeps its 9-bit sum off the pick path (it had brought the
pick's ``next_after`` to 146 ps in one synthesis run).

Operations, decided in S3:

.. list-table::
   :header-rows: 1

   * - operation
     - source
     - effect
   * - fetch, header state
     - pick
     - issue a one-beat read at the record pointer; state wait
   * - fetch, data state
     - pick
     - if the channel holds its class depth (one page more for a read that may
       take a second page, with depth 1 and trigger 3, and two pages fewer for
       a read in state data that does not start at a 4 KB boundary and for a
       read in state first unless the chain's tail page has at most four
       beats, with depth 3 or more and trigger 3), or depth is 1 and the
       segment holds more than trigger words (trigger plus one in state first
       and for a read that may take a second page), set hold; if the rows of
       the channel's copies in flight would take the segment above that level,
       or the fetch would pass ``DEEP_LIMIT`` or the length queue, do nothing
       (the channel is picked again); otherwise issue a burst of the smallest
       of the chunk, the frame's remaining 16-byte units and the units to the
       4 KB boundary, with the chunk one unit less on a depth-1 channel whose
       frame has exactly one unit more than the chunk left (not with trigger 3
       when the full chunk ends at a 4 KB boundary), advance the pointer and
       count, count the read in the channel's pages, and set hold when the
       channel now holds its depth (two fewer with depth 3 or more and trigger
       3), unless the next read may take a second page or, on such a deeper
       channel, starts at a 4 KB boundary. On such a deeper channel a read
       that ends at a 4 KB boundary while its frame goes on past it also
       sets hold while more than 12 words are staged ahead of it or its one
       page is in flight. When the count reaches 0 the read
       also carries the next header if it has at most 7 beats and does not end
       at a 4 KB boundary (state wait), else state header. No page is taken.
   * - command
     - host interface
     - SETUP is accepted in state new, or parked or stopped with no page, and
       with an empty segment: it writes the pointer (count 0), the class and
       state header (start) or parked, and clears the refill's stopped flag.
       Otherwise ``SETUP_REJECT`` is posted. KICK moves parked to header and
       wait to kicked. STOP sets state stopped, and counts an outstanding
       header read as a page so that SETUP waits for it.
   * - header
     - router
     - an error parks the channel and posts ``READ_ERROR``; a frame of
       nonzero length sets the count and advances the pointer by one unit
       (state first); a link loads the pointer (state header); anything else
       parks the channel, or re-reads the header when kicked. In state
       stopped only the page count drops and an error is posted. State
       first sets hold when the channel still holds its depth.
   * - land
     - router, with the last beat
     - link the read's page at the chain's tail (and head, when the chain is
       empty) and write its fields; the length comes with the first read of a
       frame, and later reads take it from the tail page or, in an empty
       chain, from the head and tail fields; send the landing notice to the
       refill; post ``FRAME_DONE`` for the last read of a frame, with bit 59
       when a data beat of the frame had an error, or set the owed flag when
       the record queue has no entry for it. A read that carries the next
       header lands with that beat and also does the header's work, as
       above, except that its ``READ_ERROR`` comes from the router. When the
       refill merges a copy (section Refill), no landing notice is sent, and
       a copy that frees the page leaves the chain empty and drops the page
       count as a free does. The page's run of pages is the tail's plus one, or 0
       for a frame's first page and in an empty chain. The landing decides
       the page's frame start mark, and from the run and the units landed it
       sets or clears the reader's held bit (section Slot reader).
   * - lost
     - drain
     - as land, with the page marked lost but the lost flag left as it is;
       if the read is not the last of its frame and the channel is still in
       state data, also skip the unrequested rest (pointer plus the remaining
       units, count 0, state header) and post ``FRAME_DONE`` with bit 59; a
       lost last read posts the same record. Either record is owed like a
       landing's when no entry is free. A lost read that carries a header
       also sets state header, or drops the page count in state stopped. If all its data
       beats had arrived before the reset, its landed halves are cleared
       (``lose_clear``), so the abort takes the place of the whole read and
       does not come after the frame's last word.
   * - lost header
     - drain
     - state header, so the header is read again; in state stopped the page
       count drops
   * - fetch, owed flag set
     - pick
     - post the owed ``FRAME_DONE``, with bit 59 from the lost flag and the
       length from the tail page or, in an empty chain, from the head and
       tail fields, and clear both flags and the hold; without a spare record
       entry only release the hold

Hold and wake. A held channel is not picked. Every state write in S4 sets or
clears hold, except a landing or a loss, which leaves it as it was. A fetch
sets it when the channel holds its depth or is above its trigger, and a freed
page (the refill writes the count through the same port) sets it when a
depth-1 channel is still above its trigger and clears it otherwise. The free
counts the rows that its own copy adds (``copy_rows`` from the refill's S3),
because those rows are consumed later and each consumption can wake the
channel. Without them the free cleared hold on a segment that was about to be
full, and a third of all fetch operations found the channel above its
trigger. A copy that a drop later discards adds no row, so the pick ignores
the hold of a dropping channel that holds no page. A pick sets hold as well
(section Pick). A wake
clears it: a slot read that leaves a depth-1 channel with at most trigger
words and no page, or trigger plus one word when its state code ends in 1 as
that of state first does. Every slot read of a channel whose class is deeper
than 1 wakes it, so a hold set under a depth-1 class is released after a
``CLASS`` write has made the class deeper. A wake while the channel still
holds its page is ignored, because the free of that page checks the trigger
again. On a channel of depth 3 or more with trigger 3 that holds one page, a
refill copy of that page clears hold instead, once the read that waits before
a 4 KB boundary may go (plan, section Fetch). The wake reads the channel's
class two cycles after the slot read.
The slot reader updates its row flags one cycle before the wake, so an
operation in S1 or S2 at the wake has read the new level. An operation in S3
at the wake read the old level, and it sets no hold from that level (fetch,
header parse, landing with header and freed page alike). A wake in the cycle
of the S4 write wins.

Fetch trigger. The trigger counts every staged word of the channel, rows
counted as two words, and the rows that the refill's copies in flight will
stage. The first
fetch of a frame is allowed one word more, and a parsed frame header sets
hold when the segment, with the rows of a merged copy, is above that level. The refill
frees a page in S4 of the copy of its last half, and that row is committed to
the segment up to about six cycles later. The engine reads ``s1_coming``
for the channel in S1 and counts each row as two words, so a depth-1 channel
never fetches on a stale segment level. No refill operation of the channel
is in S1 to S4 then, so every copy of it is in the copy queue or in F1 to
F4. A double copy, or two copies in flight, count two rows. When the busy
flag stood for a single row, a first fetch went with a double copy of the
previous frame's last two halves in flight, and three words of that frame
were staged when it was issued. A fetch that is refused only for these rows
sets no hold, because the copy may turn out to carry no data for
the segment (a drop), and no slot read would then wake the channel.

Pages beyond the first. ``deep_pages`` counts, over all channels, the pages
beyond each channel's first, staged or in flight. It rises with a fetch (or a
``STOP`` that counts a header read) of a channel that already holds a page and
falls with a free of a channel that holds two or more. A fetch in S3 is
refused when the count, with the S4 write of the same cycle, has reached
``DEEP_LIMIT``, and a registered flag takes such channels out of the pick.

Router. Reads return in request order, so a 256-entry FIFO of {header flag,
channel, beats minus one, first read of its frame, last read of its frame}
(15 bits) routes the beats, and a 128-entry queue holds the frame length of
each first read of a frame that takes more than one read. Each later read of
a frame lands after the one before it and finds the length in the chain. A
frame of one read (first and last flags both set) finds it in the count
field of the context word, which its fetch leaves at the frame length
instead of 0, and it takes no queue entry. An
entry is written when its request enters the four-entry read queue, ahead of
the bridge. The entry behind the head is loaded ahead into its own register
whenever that register is empty, so a read of two or more beats starts in the
cycle after the previous one ended. Header beats become header operations. A
data read takes the spare page with its first beat, which is only kept, so
the page is needed from the second beat on. Its beats go to the frame-buffer
writer, and its last beat is taken only together with the land operation.
An entry with both the header flag and the last flag is a data read that
carries the next header. Its last data beat is written and taken like any
other (``head_on_header`` is then set), and the header beat is taken with the
land operation, which carries the header with it as a header operation
does. An error on the header beat parks the channel but
does not mark the page lost. The burst counts once in ``READ_ERRORS``.
Router operations get the operation register ahead of commands and picks,
which give way whenever the router is ready to take it. That condition leaves
out the register's own state, so the context admission behind it does not
reach the pick. A read with an error beat posts ``READ_ERROR`` from the router
once per burst, after the land operation's record.

Fabric reset. When ``fabric_down`` rises the read queue is flushed and the
engine drains the FIFO: every entry becomes a lost or lost-header operation,
and a burst that had already shown an error posts its ``READ_ERROR`` first.
A lost data read keeps the page its first beat took, with the beats delivered
before the rise, or takes the spare, and waits while none is free. A read
that carries a header and had all its data beats taken is lost as a whole:
its page keeps no landed half. Nothing is
picked until the drain ends and ``fabric_down`` falls. A fetch already in the
pipeline at the rise still pushes its entry, which the drain then treats as
lost, so no request issued before the rise is ever used.

Operation fields. The header fields of a header or landing operation, or the
fields of a command, are loaded with the operation register and move with the
operation through S1 to S3, next to its other shadow registers. Any number
of header operations can therefore be in flight.

Completion records. Records wait for the host interface in a 96-entry
queue, which keeps only type, lost bit, frame length and channel. Fetching
stops while four records wait. Every operation that may post counts in
``posts_inflight`` from its admission to its S4. A header error and a
``SETUP`` are admitted only while the queue has an entry for them and for
every posting operation in flight, and the router's
``READ_ERROR`` also waits until no posting operation is in flight, which
keeps it behind the record of its landing. A ``SETUP`` is taken from the host
interface only while its ``SETUP_REJECT`` would find an entry, so it never
holds the operation register.

Landings and lost reads are admitted without an entry, because the R channel
would wait with them. In S3 such an operation posts only while
``record_count`` and ``posts_inflight`` together are at most 96. Otherwise
it sets the channel's owed flag, keeps the lost flag for bit 59, and does
the rest of its work as usual. An owed channel leaves the pick's ready
vectors and enters its eligible vector instead, and its next fetch operation
posts the record. That operation keeps no entry at its admission, so it
posts only while the queue has two entries beyond those of the posting
operations in flight, one of them for an admission in the same cycle, and
it counts in ``posts_inflight`` from its S4. Picks run only while fewer than
four records wait, so the entries are there. The channel's chain still ends
in a page of the finished frame, or its head and tail fields hold that
frame's length, because no read of the next frame is issued before the
post. A ``SETUP`` of an owed channel is rejected. The plan
(section Reads outstanding) derives why a stop of fetching cannot size the
queue instead.

Lost frames. A flag per channel (``lost_q``) records that a data beat of the
current frame returned an error. The landing of the frame's last read puts it
in bit 59 of ``FRAME_DONE`` and clears it, and an accepted ``SETUP`` clears
it too. A lost read sets it only to keep bit 59 of an owed record. Every
read behind a lost read is drained as lost as well, so the frame's last read
carries bit 59 itself when it was issued, and otherwise the frame is skipped
at the first lost read. Later lost reads of a skipped frame land in state
header and leave the flag alone, so they cannot mark the next frame.

``event_free_empty`` is pulsed once per engine slot, every second cycle (on
one phase of the frame-buffer phase flop), while the first beat of a data read
waits because no page is free. The reference model counts the same way.

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

All core units reset synchronously from ``u_core_reset``. Only control state
is reset: valid bits, open and half, the refill flags, the engine state, free
map, counters, pointers and pipeline valid bits. Data and metadata guarded by a
valid bit are not, and no function depends on their start value.

Clock gates (``txbm_clock_gate``, test enable ``scan_en``) sit where the
enable is natural: three per status entry (reader fields, each row's
metadata), one per engine channel, three per page, one per entry of the
outstanding-read FIFO and of the length queue, and one each on the context
word registers, the segment row register and the copy data register. Their
flops need no enable multiplexer, which is the main cell saving. During reset
the gates of reset fields are held open. The reader's half bit has a second
writer, the stop clear, and sits outside its entry's gate.

Top level
~~~~~~~~~

``kemi_txbm`` instantiates the two reset synchronizers, the bridge, the host
interface, the five core units and the eight memory wrappers (``u_fb0``,
``u_fb1``, ``u_ctx0``, ``u_ctx1``, ``u_seg0`` to ``u_seg3``). The segment
macros of row 0 (``u_seg0``, ``u_seg2``) and row 1 (``u_seg1``, ``u_seg3``)
have separate write-data buses, so a double copy writes both rows of a
channel in one cycle. The host interface's stop pulse goes to the reader and
the refill directly, and the refill's free-list return goes to the page
table. ``scan_out`` is 0 in the RTL.

Decisions
~~~~~~~~~

Beyond the decisions of the architecture plan, we took these:

* The engine's fetch state, page counts and the page state are written only
  in S4 of the shared context pipeline, which serializes all work on one
  channel.
* A double copy moves both halves of a frame-buffer row when the segment is
  empty. The plan's copy moves one half; without the double copy, a channel
  at the per-channel limit underran at frame starts in our simulations.
* A channel may have a second copy in flight once its segment is empty, and
  channels that are requested faster than their copies complete are picked
  and queued first (specification, sections Rows held and Urgent copies).
  With one copy in flight, ``test=stalled_channels`` failed at 14 of seeds 2
  to 20, because under full load the loop of the restarted channel grew to
  17 to 22 cycles, past the 16 that one copy in flight allows at the limit.
* The refill pick can run every cycle; the F1 stage accepts one copy every
  two cycles, which sets the refill bandwidth at 8 bytes a cycle (16 for
  double copies).
* A page is taken when the first beat of its read reaches the router and is
  linked into its chain by a land operation in the context pipeline, so the
  chain, the page fields and the landing notice change in one S4 write. The
  alternative, a page taken at the fetch, needed 142 pages for 65-byte frames
  and kept the sustained workload at the edge of the pool.
* At most 256 reads are outstanding (the FIFO depth), and a fetch needs room
  in a four-entry read queue. Header reads and first fetches stop at the start
  limit, which keeps up to 30 entries for continuing frames (section
  Descriptor engine), and fetches of dropping channels when 160 reads of
  any kind are. A fetch waiting in the operation register counts as in
  flight.
* The last data read of a frame carries the next header whenever the burst
  stays within 8 beats and its 4 KB. For 65-byte frames this takes a header
  read and a context operation out of every frame. The bound of
  ``test=short_frames`` was not the FIFO (its mean occupancy was about 130 of
  256) but the engine: it pushed about 320 reads in 2,048 cycles against the
  455 that four reads a frame need, and a third of its fetch operations found
  the channel held.
* The first fetch of a frame is held at the fetch trigger plus one word,
  counting words of the previous frame. With the plain trigger, a 65-byte
  frame lost at least one slot at every start, because a last row of one
  word counts as two and the first fetch waited for its slot read. With no
  trigger at all, the shorter reads before a frame's last read (plan,
  section Full-rate rule) made first fetches land into full segments, and
  ``test=short_frames`` ran the free list dry (128 pages, 6 idle and 6 abort
  results).
* A landing into an empty chain copies its page in the same context
  operation (section Refill). In ``test=short_frames`` every channel reaches
  its frame end in the same slot round, and the landing, the copy and the
  next first fetch of each channel needed about 1.5 operations a cycle in
  that round.
* Header and command fields move with their operation through the stages,
  and completion records wait in a four-entry queue. With one argument
  register and one completion register, header operations and posting
  operations went through the pipeline one at a time, and the header beat of
  each frame's last read waited on the argument register in 1,984 cycles of
  ``test=short_frames`` (seed 1). Fetching stops only when the queue is full.
  Stopping it whenever a record waited made channels of ``test=underrun``
  abort during the stall on seed 1.
* On a depth-1 channel, a fetch that would leave a single unit for the
  frame's last read takes one unit less, so a link record behind the frame
  does not cost an idle slot (plan, section Full-rate rule). Deeper channels
  keep full chunks: with the rule on every channel, ``test=underrun`` failed
  on seed 1.
* A depth-1 channel with trigger 3 takes a second page for the read that
  reaches its frame's end before or after a 4 KB cut, and for the read after
  a cut, unless that read is the frame's first (plan, section Fetch). S2
  registers the cases (``y3_spare``, ``y3_boundary``, ``y3_near_end``) with
  the read's size, and the fetch before such a read does not set hold.
  Without it the class row for 128 channels aborted at the read after a
  one-unit read once the host latency passed about 640 cycles. On every
  depth-1 channel the second page made ``test=short_frames_full`` abort at
  seeds 1 to 3.
* A channel of depth 3 or more with trigger 3 keeps the last two pages of its
  depth for a read that starts at a 4 KB boundary and for a frame's first
  read behind a tail page of at most four beats (``plain_read`` in S3, from
  ``y3_start_boundary`` and ``p3_beats``, which S2 reads from the page table
  with the tail page's length). The fetch before a read that starts at a
  boundary does not set hold, through ``y3_boundary`` as for the second page.
  With depth 3 and no pages kept, the class row for 64 channels aborted at the
  read after a cut at a frame start. With the kept pages open to every first
  read, frames of 128 bytes took four pages on every channel and ran the pool
  dry.
* Frame lengths of first reads sit in their own 128-entry queue, which keeps
  the FIFO entry at 15 bits. A first fetch waits while the queue is full. A
  frame of one read keeps its length in the context word instead, so frames
  of 9 to 16 bytes on every channel, which need about 205 such reads
  outstanding, never wait for the queue. Doubling the queue would have cost
  about 1,800 flops.
* Frames that are open and not dropping go first on every second pick. With
  three picks in four, as before, 65-byte frames left 91 idle slots in the
  window of ``test=short_frames`` (seed 1, on our working copy of the
  testbench at the time, which gave 63 for the design as built), because
  first fetches are a third of their reads. With every pick open (27 idle slots) or three in four open
  (26 to 39), a channel of ``test=underrun`` aborted during the stall of
  another channel's read on some seeds.
* A picked channel is held from the cycle after its pick, and a freed page
  counts the rows of its own copy before it clears the hold. Both remove
  fetch operations that found nothing to do, which had been a third of all
  fetch operations for 65-byte frames.
* We tried a second engine port into the context pipeline, so that picks do
  not wait behind router operations in the one operation register. It did not
  reduce the idle slots of 65-byte frames (62 against 63, on the same
  working copy), because the pipeline's admission, not the register, is then
  the limit, so we left it out.
* ``DEEP_LIMIT`` resets to 76 (specification, section Waiting-page limit).
* The stop pulse reaches the reader and the refill two cycles after the
  packet, independent of the engine, so the interface can name the first
  request that sees it. The engine's state follows through the pipeline.
* A released page returns to the free list from F3 of its copy, because a
  landing can now take a free page within a few cycles.
* An even beat followed by an odd one is kept and written with it, which
  halves the writes of 32-byte reads and lets the router take the page with
  the first beat.
* A fetch trigger counts a row still in the copy stages, so the page count
  can drop at the free in S4 and need not wait for the row's commit.
* A frame-buffer row that meets the refill's bank phase is posted and
  written in the next cycle. Consecutive rows of a burst alternate banks, so
  without the post every second row waited a cycle and an 8-beat read took
  12 cycles. In ``test=limit`` (seed 3) beats then waited on the bank in 728
  of 6,240 cycles, the R FIFO filled, and the header carried by a frame's
  last read came back up to 330 ns after the host had answered. With the post
  the beats wait on the bank in 15 cycles of that window, and the run's idle
  results fell from 76 to 43. The posted row keeps only its upper half, since
  the lower half is still in the even-beat register when the row is written.
* A context write-back that meets a read of its bank is posted (section
  Context pipeline). Together with the frame-buffer post this took
  ``test=short_frames`` from 59, 61 and 69 idle results on seeds 1 to 3 to
  38, 57 and 47, and from 91, 57 and 91 to 52, 51 and 44 on seeds 4 to 6. The
  frame-buffer post alone gave 104, 80, 49, 90, 100 and 83, because landings
  then reached the engine's one operation register faster than the context
  pipeline took them.
* The free-list encoder works on each half of the map and joins them behind
  the registers, after a flat synthesis gave ``u_pages.free_first`` 96.6 ps
  with the 128-bit encoder.

Cells and timing
~~~~~~~~~~~~~~~~

Yosys with ``read_slang``, each unit synthesized alone with the ASAP7 SS
Liberty (LVT flops and clock gates, RVT logic, ``abc -D 1250``), at
``CHANNELS`` = 384 for the units that take it. The first column is the RTL
with separate header reads (commit a871091), the second the RTL before the
posted writes and the third the RTL described here. The second and third
columns of the page table and the context were synthesized by the same
scripts in one session.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, header read alone
     - cells, carried header
     - cells now
   * - ``txbm_desc_engine``
     - 33,328
     - 34,222
     - 34,222
   * - ``txbm_refill``
     - 14,616
     - 14,703
     - 14,703
   * - ``txbm_page_table``
     - 12,421
     - 12,618
     - 13,069
   * - ``txbm_context``
     - 962
     - 941
     - 1,475

The other units did not change (reader 20,022, host interface 4,468, bridge
6,110). The carried header grew the engine by 894 cells: the hold that a pick
sets (one AND per channel behind a predecoder), the count of frame starts
outstanding, the router's state for the header beat and the header work of
the land operation. The refill grew by 87 for ``copy_rows`` and the page
table by 197 for ``lose_clear``. The posted frame-buffer row added 451 cells
to the page table (a 128-bit half row, its page and half, and the write-data
and address multiplexers), and the two posted context writes added 534 to the
context. The whole block, flattened, is 88,510 cells before buffering. The
same scripts gave 87,700 for the carried header and 86,143 for a871091, in
earlier sessions.

The merged landing, the operation fields, the record queue and the first
fetch trigger were synthesized unit by unit in a separate session, with
``read_slang``, the same SS libraries and ``abc -D 1250``, before and after
the change. The engine went from 33,094 to 35,154 cells (flops from 11,906 to
12,121) and the refill from 13,971 to 14,039. About 130 of the new flops carry
operation fields through S1 to S3 and 112 hold the record queue, and the
wake's read of the state adds an AND-OR tree over the channels. The table
above was not rerun, and the block was not synthesized flat or timed after
this change.

The frame start hold (section Slot reader) adds 385 flops to the reader, 384
to the page table and 8 to the engine. Each unit was synthesized alone before
and after it with ``read_slang``, the same SS libraries, ``abc -D 1250`` and
no clock gating, so enables stay multiplexers and the totals are higher than
above: the reader went from 31,128 to 33,077 cells, the page table from
19,287 to 20,681 and the engine from 49,988 to 50,072. The table above and
the timing below were not rerun.

The frame start mark was synthesized unit by unit at CHANNELS 384 before and
after it, with ``read_slang`` and the generic ``synth -flatten`` of Yosys
(no cell library), so the counts compare only with each other. The reader
went from 34,813 to 34,818 cells, because its entries are unchanged and only
``consume_marked`` is new. The page table went from 17,826 to 18,209 (a flop
per page and its read) and the engine from 74,208 to 76,822 (the marked flag
per channel with its set, clear and S1 read). The refill gains one flop and
was not synthesized. The table above and the timing below were not rerun.

The test for reads in flight at a landing, the wait before a 4 KB boundary
and the reserve of the start limit were synthesized unit by unit at
CHANNELS 384 in the same way (``read_slang``, generic ``synth -flatten``).
The page table went from 18,209 to 20,505 cells (the units field of 768
flops and its read). The engine went from 77,099 to 77,336 with the test for
reads in flight, to 77,423 with the boundary wait and to 77,634 with the
reserve. The table above and the timing below were not rerun.

The owed flag was synthesized on the engine alone, with ``read_slang``, the
same SS libraries (LVT flops, RVT logic) and ``abc -D 1250``, but with a
script that maps every flop enable to a multiplexer, so its counts lie above
those of the table. The engine went from 49,988 cells at commit cb1048b to
52,105 (flops and clock gates from 15,445 to 15,824). Per channel the flag
costs a flop, its enable, one input of the S1 read tree and two OR gates in
the pick's vectors, and the frame-end count that it replaces was 7 bits. The
block was not synthesized flat or timed after this change.

Timing was checked only before placement: OpenSTA inside OpenROAD on the
flattened netlist after ``repair_design`` (buffering only), with ideal clocks
and no wire parasitics, at the SS corner.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack, header read alone, ps
     - slack, carried header, ps
     - slack now, ps
   * - ``u_pages.free_first``
     - 114
     - 115
     - over 290
   * - ``u_reader.stage_meta0`` (slot path, unchanged)
     - 152
     - 208
     - 225
   * - context word (``s4_word``), worst bit
     - 196
     - 178
     - 166
   * - worst engine endpoint
     - 207 (``next_group``)
     - 226 (``behind_entry``)
     - 209 (``channel_after``)
   * - worst refill endpoint
     - 229 (``r2_row``)
     - 305 (``r2_row``)
     - over 290

Every endpoint is now above 150 ps, the worst being the context word at
166 ps, then the bridge's AR FIFO (178 ps). ``u_pages.free_first`` had fallen
to 96.6 ps in a run of the frame-buffer post alone, with its logic unchanged,
so its encoder now works on each half of the free map. Endpoints of unchanged
logic still move by up to 100 ps between runs: ``u_reader.stage_meta1`` gave
113 ps in a run of nearly the same RTL and 210 ps in the final one. A first
version of the carried header wrote the pointer field through one more
multiplexer level after the 36-bit add and gave the context word 89 ps. The
pointer field is now an AND-OR of one-hot sources (next pointer, link
address, ``SETUP`` address, unchanged), decided without the add.

Open points
~~~~~~~~~~~

* ``test=short_frames`` and ``test=workload`` give no idle result on seeds 1
  to 6 and 1 to 5. Before the merged landing they gave 38, 57 and 47 idle
  results (short frames, seeds 1 to 3) and 2 (workload, seed 1).
* ``test=stalled_channels`` fails with 81 idle and 24 abort results on
  seed 1, as before. The aborts come from the testbench's calendar change.
* ``test=underrun`` fails on seeds 4 and 10 of 1 to 10 (channels 300 and 200
  aborted during the stall of channel 5). The RTL before these changes
  failed seeds 3 and 9 the same way. The other channels' frames are short,
  and when one of them is parsed just before the stalled read, part of its
  reads go out after that read and wait behind it for 2,000 ns, so the frame
  underruns. On seed 4 channel 300 issued the first read of a frame at
  751.9 ns and the second at 766.9 ns, and the victim's stalled read went out
  between them at 761.9 ns. The testbench assumes that every such frame was
  fetched before the stall, which the interface does not promise.
* Link records still cost one round trip each on every channel (plan,
  section Full-rate rule). ``test=limit`` leaves 0, 0 and 42 idle results on
  seeds 1 to 3.
* Timing was checked only before placement.
* The cell count is over the 50,000 target at 384 channels, now by about
  38,500.

Kemi-TXBM interface
===================

Kemi-TXBM fetches each channel's frames from host memory over an AXI4 read
master, stages them on chip and returns them to the framer one 64-bit word per
slot request, at a fixed latency. The queue manager configures it with doorbell
packets and reads status from a completion stream. This note gives everything
that can be seen at the ports. The parameter ``CHANNELS`` (384 to 512) sets the
number of channels. A channel number at or above ``CHANNELS`` is ignored on
every port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 800 MHz; times every port except ``axi_*``
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``clk_fabric``
     - in
     - fabric clock, 1.0 GHz, asynchronous to ``clk_core``; times ``axi_*``
   * - ``rst_fabric_n``
     - in
     - fabric reset, active low, asynchronous assertion

Each reset is released inside the block through a two-stage synchronizer of
its own clock. Every port described below is inactive while the logic behind
it is in reset, and for the two cycles of its clock that follow the release
of the reset pin: outputs named ``*valid`` and ``*ready`` are 0 and inputs are
ignored. From the third rising edge of its clock after the reset pin rises, a
port works normally. ``qm_db_ready`` and ``qm_cpl_valid`` are 0 from the
moment ``rst_core_n`` falls, and ``axi_arvalid`` and ``axi_rready`` from the
moment ``rst_fabric_n`` falls. At the first rising edge of ``clk_core`` after
``rst_core_n`` falls, ``slot_rsp_*`` may still hold the response due at that
edge. Sections `Core reset alone`_ and `Fabric reset alone`_ say what a reset
of one domain does to the other.

Framer slot interface
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``slot_req_valid``
     - in
     - 1
     - slot request
   * - ``slot_req_channel``
     - in
     - 9
     - channel of the request
   * - ``slot_rsp_valid``
     - out
     - 1
     - the response carries frame data
   * - ``slot_rsp_data``
     - out
     - 64
     - frame bytes, first byte in bits 7:0
   * - ``slot_rsp_sop``
     - out
     - 1
     - first word of a frame
   * - ``slot_rsp_eop``
     - out
     - 1
     - last word of a frame
   * - ``slot_rsp_bytes``
     - out
     - 3
     - valid bytes in the word, 0 meaning all eight
   * - ``slot_rsp_abort``
     - out
     - 1
     - the channel's current frame is aborted

The response to a request sampled at rising edge *k* of ``clk_core`` is
sampled by the framer at edge *k* + 5. The response outputs hold one of three
results at that edge and are all 0 at every other edge.

.. list-table::
   :header-rows: 1

   * - result
     - ``valid``
     - ``abort``
     - ``data``, ``sop``, ``eop``, ``bytes``
   * - data
     - 1
     - 0
     - the next 8 bytes of the channel's frame
   * - idle
     - 0
     - 0
     - all 0
   * - abort
     - 0
     - 1
     - all 0

Word *j* of a frame carries frame bytes 8\ *j* to 8\ *j* + 7, byte 8\ *j* + *i*
in bits 8\ *i* + 7 to 8\ *i*. ``sop`` is 1 on word 0 and ``eop`` on the last
word. ``bytes`` is 0 on every word but the last, where it is the frame length
modulo 8. Bytes past the frame's end in the last word are 0.

A request for a channel that is between frames, with no data staged, is idle.
A request for a channel inside a frame (after its ``sop`` word and before its
``eop`` word) whose staged data has run out is an underrun: the result is
abort, and the rest of that frame is dropped. The channel then continues with
the next frame, which starts with ``sop``. A channel that drops a frame gets
its next read, and a channel at a frame start its header read or first
fetch, within CHANNELS x 25 core cycles under any load. Cycles in which
fetching is stopped (a completion stall, a read queue held full by the AR
channel, or ``axi_rready`` at 0, as while a landing waits for a free page) and
cycles in which the engine takes a last or header beat from R are not
counted. A frame can also be aborted by the
block, after a read error or a fabric reset, as described below. Every abort
appears on the slot interface as one abort result in place of a data word,
and only for a frame whose ``sop`` word was sent.

Rules for the framer
~~~~~~~~~~~~~~~~~~~~

* Two requests are at least two cycles apart. A request sampled at edge *k* + 1
  after a request at edge *k* is ignored: it gets no result (all outputs 0 at
  edge *k* + 6) and increments register ``RULE_ERRORS``. The request at edge *k*
  is served normally. A request at edge *k* + 2 is legal again. An ignored
  request does not count for this rule, so the request at *k* + 2 is served.
* One channel is requested at most once in eight cycles (one slot in four, or
  1 byte a cycle). This is the per-channel rate limit. A channel requested
  faster gets correct data in order, but may underrun, which aborts its frame
  as above.
* After a core reset the framer treats every open frame as aborted. The block
  sends no abort result for it.
* A channel that holds staged data keeps being requested until its frames are
  sent, or the host stops it with ``STOP``. A channel that is neither requested
  nor stopped keeps its pages (section `Page limit`_).

Full rate
~~~~~~~~~

The block returns data on every legal request when each backlogged channel's
count is at least 8 bytes times its requests a cycle and host reads return
within 800 core cycles, measured from the AR handshake to the last beat's R
handshake, without the cycles in which ``axi_rready`` is 0. A channel gets at
most one frame per host round trip of 820 cycles, and two round trips when the
next header is read alone, which happens when the frame's last data read has 8
beats or ends at a 4 KB boundary. A channel's count is therefore the smaller
of 1 byte a cycle and its shortest frame's length divided by the cycles that
frame costs, 820 or 1,640. The promise holds from one calendar period after
every backlogged channel has sent its first word. The class table and
``DEEP_LIMIT`` must be set as in the specification for the channel count in
use. This holds as well when some channels are no longer requested, as long as
at least 48 pages remain for the others. At the reset value of ``DEEP_LIMIT``
that allows four such channels of any depth.

A link record costs its channel one more host round trip, because the record
behind it is read only once the link has been parsed. Any channel can
therefore run dry between two frames with link records between them,
whatever its rate. The first word of the later frame then comes at
most 820 cycles after the last word of the earlier one for each such link
record, and the channel's requests in that time may be idle. Every other
request gets data under the rule above.

The rule assumes that each backlogged channel's requests are evenly spaced at
its share of the calendar, since the class table is derived that way. When the
framer changes its calendar, no channel may be requested again sooner than one
period of the new calendar after its previous request.

Queue manager doorbell stream
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``qm_db_valid``
     - in
     - 1
     - a packet is offered
   * - ``qm_db_data``
     - in
     - 64
     - the packet
   * - ``qm_db_ready``
     - out
     - 1
     - the block takes the packet at this edge

A packet transfers at a rising edge of ``clk_core`` where ``qm_db_valid`` and
``qm_db_ready`` are both 1. Packets take effect in the order received. The
block may hold ``qm_db_ready`` low for any number of cycles, for example while
the completion stream is stalled and a register read is waiting. Bits 63:60
give the packet type. Fields not listed are ignored. Channels are in bits 8:0.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
     - effect
   * - 0x1
     - ``KICK``
     - 8:0 channel
     - doorbell: a channel parked at a stop record reads that record again
   * - 0x2
     - ``SETUP``
     - 8:0 channel, 11:9 class, 47:12 record address bits 39:4, 48 start
     - set the channel's next record and rate class; start reads it at once
   * - 0x3
     - ``WRITE_REG``
     - 55:48 register, 31:0 value
     - write a register
   * - 0x4
     - ``READ_REG``
     - 55:48 register
     - post a ``REG_DATA`` completion with the register's value
   * - 0x5
     - ``STOP``
     - 8:0 channel
     - stop the channel and discard what is staged or fetched for it
   * - other
     - none
     - none
     - ignored

``SETUP`` is accepted only when the channel is at rest: parked at a stop
record, stopped by ``STOP``, or never started since reset, with no staged
data, no page and no read outstanding. For any other channel it changes
nothing and posts a ``SETUP_REJECT`` completion. A ``SETUP`` is judged when the
engine takes it, which can be later than the packet.

``KICK`` on a parked channel makes the engine read the stop record again. A
``KICK`` that arrives while the channel's header read is outstanding makes the
engine read that header again if it returns a stop record. A header read that
ends in an error response parks the channel even if a ``KICK`` arrived while
it was outstanding. That ``KICK`` changes nothing, and the host answers
``READ_ERROR`` with a new ``KICK``. A ``KICK`` that arrives between a header
read's error beat and its parse either changes nothing or makes a re-read,
and both are correct. A ``KICK`` for a channel that is fetching a frame, that
has been stopped, or that has never been set up, changes nothing.

Stopping a channel
~~~~~~~~~~~~~~~~~~

``STOP`` takes a channel out of service without a core reset, typically after
the framer has dropped it from its calendar. The engine issues no further read
for the channel. Everything already fetched for it is discarded: rows in its
segment, landed pages and the data of reads still outstanding, which are
completed on AXI as usual. The discarded pages return to the free list
without any slot request. No completion record is posted for the ``STOP``
itself.

* A slot request for the channel sampled at the edge that takes the ``STOP``
  packet, or at any later edge, finds no data of the old chain. The first such
  request gets abort if a frame of the channel is open on the slot interface
  (its ``sop`` word sent and its ``eop`` word not), and idle otherwise, or the
  new chain's data once the channel has been set up again and that data has
  arrived. That abort counts in ``ABORTS`` and sets the channel's abort flag
  like an underrun. Every later request is idle until the channel has been set
  up again and its new data has arrived. A request sampled before that edge
  gets its normal result.
* A frame whose last data read had been issued before the engine took the
  ``STOP`` still gets its ``FRAME_DONE``, in frame order, once that read has
  landed. The frame that the ``STOP`` cut short, and every later frame, get
  none. The time from the ``STOP`` packet to the last AR that can still be
  presented for the channel is free, since reads already decided wait for
  ARREADY. The host learns from the records which frame was cut.
* ``SETUP`` for the channel is rejected until no read of the channel is
  outstanding and its pages are free, and is accepted from then on. An
  accepted ``SETUP`` therefore also tells the host that the block reads none
  of the old chain any more.
* The refill frees a stopped channel's staged pages in its round-robin over
  the channels, so the time from the last read's data to the free pages is
  not fixed. The host learns that the channel is at rest only from an
  accepted ``SETUP``, and sends ``SETUP`` again after ``SETUP_REJECT``.
* ``STOP`` for a channel that is parked, never started or already stopped
  leaves it stopped and discards whatever it still holds.

Queue manager completion stream
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``qm_cpl_valid``
     - out
     - 1
     - a record is offered
   * - ``qm_cpl_data``
     - out
     - 64
     - the record
   * - ``qm_cpl_ready``
     - in
     - 1
     - the queue manager takes the record at this edge

Once ``qm_cpl_valid`` is 1 it stays 1, with the same data, until the record is
taken. ``qm_cpl_data`` is 0 while ``qm_cpl_valid`` is 0. Bits 63:60 give the
record type.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
     - meaning
   * - 0x1
     - ``FRAME_DONE``
     - 8:0 channel, 29:16 frame length, 59 lost
     - the frame's host buffer may be reused
   * - 0x2
     - ``ABORT``
     - 8:0 channel
     - one or more frames of the channel were aborted since its last ``ABORT``
   * - 0x3
     - ``REG_DATA``
     - 55:48 register, 31:0 value
     - answer to ``READ_REG``
   * - 0x4
     - ``READ_ERROR``
     - 8:0 channel
     - a read for the channel returned an error response
   * - 0x5
     - ``SETUP_REJECT``
     - 8:0 channel
     - a ``SETUP`` found the channel busy

``FRAME_DONE`` is posted once the frame's last byte has landed on chip, or once
a data beat that carried it was lost in a fabric reset or returned an error
response. Bit 59 is 1 for every frame that a read error or a lost read
aborted or skipped. An error on the header beat of a data read with header
leaves bit 59 at 0.
A channel's ``FRAME_DONE`` records come in the order of its frames. The order
between records of different channels, and between types, is free. ``REG_DATA``
records come in the order of the ``READ_REG`` packets.

Aborts are reported by a scan of one sticky flag per channel, so several aborts
of one channel before its ``ABORT`` record is posted give a single record.
Register ``ABORTS`` counts every abort exactly. A stalled completion stream
delays only ``FRAME_DONE``, ``READ_ERROR``, register reads and the abort scan.
It never stalls the slot interface. Fetching stops once four ``FRAME_DONE``,
``READ_ERROR`` or ``SETUP_REJECT`` records are waiting to be posted. The
block holds 96 records. Every frame that has a read outstanding still lands
during a stall: a ``FRAME_DONE`` that finds all 96 entries taken is kept for
its channel, which then issues no read until that record has been posted, and
a ``SETUP`` of that channel gets ``SETUP_REJECT`` until then. A read error
that finds all 96 entries taken holds the R channel until one is free.

Registers
---------

Registers are 32 bits. A read of an unlisted address returns 0 and a write to
it changes nothing. Bits outside the listed fields read as 0, and unlisted
record bits are 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x5458_0000 + ``CHANNELS``
     - block identifier and channel count
   * - 0x01
     - ``ABORTS``
     - read
     - 0
     - frames aborted, from every cause. A skipped frame counts in
       ``ABORTS`` and sets the abort flag, though no abort result is sent.
   * - 0x02
     - ``PAGES``
     - read, write clears peak
     - 0
     - 7:0 pages in use now, 15:8 most pages in use since reset or the last write
   * - 0x03
     - ``FREE_EMPTY``
     - read
     - 0
     - engine slots (one every two cycles) in which the first beat of a data
       read waited because no page was free
   * - 0x04
     - ``RULE_ERRORS``
     - read
     - 0
     - slot requests ignored under the two-cycle rule
   * - 0x05
     - ``READ_ERRORS``
     - read
     - 0
     - read bursts with an error response
   * - 0x06
     - ``FRAMES``
     - read
     - 0
     - ``FRAME_DONE`` records posted
   * - 0x07
     - ``DEEP_LIMIT``
     - read, write
     - 0x0000_004C
     - 7:0 most pages that channels may hold beyond their first page, summed
       over all channels
   * - 0x08
     - ``DEEP_PAGES``
     - read
     - 0
     - 7:0 pages now held beyond each channel's first page, summed over all
       channels
   * - 0x10 to 0x17
     - ``CLASS0`` to ``CLASS7``
     - read, write
     - 0x0000_1001
     - rate class: 5:0 depth, 9:8 chunk, 13:12 trigger

Counters are 32 bits and wrap. A counter event in the cycle of a read is
counted either before or after the read, and the order is free.

In a ``CLASS`` register, depth is the most pages that a channel may hold,
staged or in flight (1 to 32; 0 reads back as written but acts as 1, and
values over 32 act as 32). A depth-1 channel with trigger 3 may hold one page
more for the reads named in section `AXI4 read master`_, and a channel of depth
3 or more with trigger 3 keeps its last two pages for the reads named there.
Chunk gives the largest fetch: 0 is 32 bytes, 1 is 64 and 2 or 3 is 128. On a
depth-1 channel the trigger is the fetch level: such a channel starts a data
fetch only when its segment holds at most trigger words (0 to 3). The first
fetch of a frame may start with one word more, and words of the previous frame
count towards it. On a deeper channel only trigger 3 has an effect. The
specification derives the settings for the standard workloads.

Page limit
~~~~~~~~~~

A page is in use from the first beat of its data read until the refill has
copied or discarded its last row. ``PAGES`` counts these pages. A read in
transit holds no page, but it counts towards its channel's depth from the
fetch on.

A channel's first page, staged or in flight, needs nothing more. Every further
page of a channel is counted in ``DEEP_PAGES`` from its fetch until it is
freed, and such a fetch is made only while ``DEEP_PAGES`` is below
``DEEP_LIMIT``. A channel that is not requested therefore keeps at most one
page, plus its share of ``DEEP_LIMIT``, and the other channels keep the rest of
the 128 pages. Values of ``DEEP_LIMIT`` over 127 act as 127, and 0 allows one
page per channel. A write that lowers ``DEEP_LIMIT`` below ``DEEP_PAGES``
frees nothing, and fetches beyond the first page wait until ``DEEP_PAGES``
falls below the new limit.

Host records
------------

Each channel reads a chain of 16-byte-aligned records from host memory. The
first 8 bytes of a record are its header, read as a little-endian 64-bit word.
Bits 63:62 give the type.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
     - meaning
   * - 0
     - stop
     - none
     - park the channel here until a ``KICK``
   * - 1
     - frame
     - 13:0 length (1 to 16,383)
     - the frame's bytes follow the 16-byte header, padded to 16 bytes
   * - 2
     - link
     - 39:4 next record address
     - continue at that address
   * - 3
     - reserved
     - none
     - treated as stop

A frame record of length 0 is treated as stop. The next record after a frame
starts at the header address plus 16 plus the length rounded up to 16. Bytes
8 to 15 of a header are not read for any purpose, and header bits not listed
are ignored. The block never writes host memory.

The host appends a frame by writing its bytes and a new stop record after
them, then rewriting the old stop record's header in one 16-byte write, and
then sending ``KICK``.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``axi_arvalid``
     - out
     - 1
     - ARVALID
   * - ``axi_arready``
     - in
     - 1
     - ARREADY
   * - ``axi_araddr``
     - out
     - 40
     - ARADDR, 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ARLEN, 0 to 7 (1 to 8 beats)
   * - ``axi_rvalid``
     - in
     - 1
     - RVALID
   * - ``axi_rready``
     - out
     - 1
     - RREADY
   * - ``axi_rdata``
     - in
     - 128
     - RDATA
   * - ``axi_rresp``
     - in
     - 2
     - RRESP
   * - ``axi_rlast``
     - in
     - 1
     - RLAST

The port is timed by ``clk_fabric``. Signals of AXI4 that are absent take their
default values: ARID and RID 0 (one ID, so data returns in request order),
ARSIZE 16 bytes, ARBURST INCR, ARLOCK, ARCACHE, ARPROT and ARQOS 0. A burst
never crosses a 4 KB boundary. ``axi_rlast`` is not used for framing: the
block counts beats. Every read is one of three kinds.

.. list-table::
   :header-rows: 1

   * - kind
     - beats
     - content
   * - header read
     - 1
     - the record at the channel's record pointer
   * - data read
     - 1 to 8
     - frame bytes for one page of 128 bytes, at most the class's chunk, never
       past the frame's last byte rounded up to 16
   * - data read with header
     - 2 to 8
     - the last data read of a frame, as above, followed by one beat that
       holds the next record

On a channel of depth 1, a data read that would leave exactly one 16-byte unit
of the frame for the last read is one unit shorter than it could be, so that
the last read holds two units. The shortening is decided before the 4 KB cut.
With trigger 3, a read that would end exactly at a 4 KB boundary is not
shortened, and the last read then holds one unit. A depth-1 channel with
trigger 3 may also take a second page for a data read that reaches the frame's
end, or would reach it but for a 4 KB cut, and for a data read that starts at
a 4 KB boundary, unless that read is the frame's first. Such a read can be
issued while the page of the read before it is still in flight or staged, and
its trigger allows one word more, as for the first fetch of a frame. The
second page counts in ``DEEP_PAGES``, so it waits while ``DEEP_PAGES`` is at
``DEEP_LIMIT``.

On a channel of depth 3 or more with trigger 3, the last two pages of the
depth are kept for a data read that starts at a 4 KB boundary and for the
first data read of a frame while the newest page that the channel holds staged
came from a read of at most four data beats. Any other data read is issued only
while the channel holds fewer pages than its depth less two.

The last data read of a frame always carries the next record
as one more beat, unless that would make the burst longer than 8 beats or take
it across a 4 KB boundary. The next header is then read alone, once the last
data read has been issued. The extra beat does not count against the chunk. A
data read with header is outstanding as a header read from its issue, for
``KICK`` and for ``SETUP``.

A data read takes its page when its first beat reaches the core side. While
no page is free that beat waits, and ``axi_rready`` falls once the crossing
FIFO behind it is full. Every read behind it waits as well, since all reads
share one ID. The block has at most 256 reads outstanding.

A burst with any beat whose RRESP is SLVERR or DECERR counts once in
``READ_ERRORS`` and posts ``READ_ERROR``. A header read with an error parks the
channel as at a stop record. A data read with an error aborts its frame at
the row of its first beat with an error, exactly as a lost read does in a
fabric reset, and the engine
fetches the rest of the frame as usual. In a data read with header, an error
on a data beat acts as in a data read and an error on the header beat as in a
header read, and the burst still counts once.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; 0 in function
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

``scan_en`` and ``test_mode`` are 0 in function. Chains 0 to 11 are clocked by
``clk_core`` and 12 to 15 by ``clk_fabric``. In shift both clocks run at
100 MHz. The chains exist only in the netlist: in the RTL ``scan_out`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a row of a channel becomes staged in the cycle in which a request for
       that channel reads its status
     - the request returns either that row's data or the result it would have
       had without the row (idle between frames, abort in a frame); never
       stale or repeated data
   * - a row lands while its channel's segment has room, and the full-rate
       rule does not hold
     - the row is staged after a time that is free
   * - a slot read and a row copy want the same segment memory
     - the slot read goes first, the copy one cycle later; only the copy's
       latency changes
   * - the engine and the refill update one channel's context in the same
       cycle
     - both updates take effect, one after the other; the order is free
   * - the frame-buffer writer and the refill want one bank
     - they own alternate banks in alternate cycles, so they never meet
   * - ``KICK`` while the channel's header read is outstanding
     - the header is read again if it returned a stop record; a header read
       with an error parks the channel all the same
   * - requests at edges *k* and *k* + 1
     - the second is ignored and counted in ``RULE_ERRORS``
   * - a doorbell packet at the first edge where ``qm_db_ready`` is 1 after a
       core reset
     - taken and acted on like any other packet
   * - a slot request at the first edge after the core reset's two-cycle
       window
     - served: idle, since every channel is stopped after a core reset
   * - a read issued at the first fabric edge after the fabric reset's window
     - carried normally
   * - ``STOP`` followed by ``SETUP`` for the same channel
     - taken in order; the ``SETUP`` is rejected while a read of the channel
       is outstanding or a page is held, and accepted after that
   * - ``STOP`` while a fetch for the channel is being decided, queued or
       outstanding
     - the read is issued and completed on AXI, and its data is discarded
   * - ``STOP`` taken at the same edge at which a slot request for the
       channel is sampled
     - the request finds no staged data (abort if a frame is open, else idle)
   * - ``STOP`` while a row of the channel is being copied into its segment
     - the row is discarded and never sent
   * - a data read whose first beat arrives while no page is free
     - the beat waits for a page, and so does every later beat on AXI

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every channel to stopped (never started), frees every page,
clears the registers to their reset values and empties the completion stream.
The host must set up each channel again. The fabric side finishes any read
address handshake in progress, accepts and drops every beat still owed to
reads issued before the reset, and issues nothing until the core side is out of
reset. A record still waiting on ``qm_cpl_data`` when the reset is asserted is
withdrawn.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``rst_fabric_n`` is low, ``axi_arvalid`` and ``axi_rready`` are 0.
``rst_fabric_n`` is the AXI port's ARESETn, so the interconnect's port is
reset with it and no beat of a read from before the reset arrives. Every
read outstanding at the reset whose beats have not all reached the core side
is lost, and nothing of it after the reset is used.
For each lost read the core side acts as follows:

* a lost header read is issued again;
* a lost data read aborts its frame at the 32-byte row of the frame buffer
  that holds its first beat that had not reached the core side. The frame's
  data before that row is sent as usual, and the abort result takes the place
  of the rest. If that row is the frame's first row, the frame is skipped and
  never appears on the slot interface. The rest of the frame
  is not fetched, and the channel continues with the next record;
* the frame's ``FRAME_DONE`` is posted with bit 59 set, in its place among the
  channel's records;
* a lost data read with header is both a lost data read and a lost header
  read. If all its data beats reached the core side and only the header beat
  did not, the whole read is lost as a data read, at the row of its first
  data beat.

A read that the block has decided on but not yet presented on AR when
``rst_fabric_n`` goes low is either lost in the same way or issued after the
reset, as if it had been decided then. Which of the two happens is not fixed,
and both are correct. Frames with no read outstanding or decided are not
affected. The abort of a frame counts in ``ABORTS`` and sets its channel's
abort flag like an underrun.

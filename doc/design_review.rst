Design review
=============

The architecture plan was reviewed against the statement of work before any
design work. Concrete cases were worked through it step by step and its
budgets were recomputed. Five faults were found, each with a failing case,
and the plan was fixed as stated below. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1. A refill update of a status entry is lost between the read and
       the write-back.
     - Channel 7 has row 0 empty and its last word in row 1. A request
       reads the entry in *n* + 1, and the refill marks row 0 valid at the
       end of *n* + 1. The decision in *n* + 2 serves row 1 and writes the
       whole entry back from the stage register, so row 0 is empty again.
       Its 16 bytes vanish, or the next request sees a false underrun. The
       sustained workload hits this about once in 8,200 cycles.
     - serious
     - The fields are split by owner. Only the refill sets and only the
       reader clears a row-valid bit, and the reader writes back only its
       own fields. Sets committed at the end of *n* + 1 or *n* + 2 are
       forwarded into the decision.
     - ``test=landing``, pipeline model
   * - R2. One channel cannot be refilled at the slot rate through a
       two-row segment.
     - A channel requested every two cycles needs a 16-byte row every four
       cycles. With one copy in flight, the copy loop of 9 to 10 cycles
       gives it about 1.7 bytes a cycle, and it underruns within its first
       32 bytes.
     - serious
     - A per-channel limit of one slot in four (1 byte a cycle) is part of
       the specification, and the framer's calendar keeps to it. The
       one-channel staging case was dropped.
     - ``test=limit``, ``test=overrate``
   * - R3. A channel gets at most one frame per host round trip.
     - The next header address follows from the current header's length,
       and no fetch passes a frame's end. With 64-byte frames one channel
       gets 64 bytes per 820 cycles, 2% of the slot rate, and 16 such
       channels reach only 32%.
     - serious
     - The header walk stays, and the specification states the full-rate
       rule. Streaming the chain and parsing headers out of landed data was
       rejected, because it reads past stop records into memory the host
       may not own and turns link records into a recovery case. The block
       serves hundreds of channels, which meet the rule. Since commit
       af11389 a frame's last data read also carries the next record, one
       beat that the chain itself names, so nothing past a stop record is
       read. A link record still costs one more round trip. On a depth-1
       channel the read before a frame's last read leaves it at least two
       units, which cover one link at 384 channels. Channels of every depth
       can still lose slots behind links, within the interface's
       allowance.
     - ``test=workload``, ``test=limit``, reference model
   * - R4. The staging table counted only pages in transit, and the
       sustained workload fills the frame buffer.
     - A page lives from its fetch to the copy of its last half. At 512
       channels with a fetch trigger of one word, the second half waits for
       the channel's next slot, 1,024 cycles after the fetch, which keeps
       all 128 pages in use rather than 100. At 64 channels of depth 2 all
       pages are held as well. A fetch that waited for a page inside the
       context pipeline would deadlock it, because pages are freed there.
     - moderate
     - The class table is derived from the page lifetime with Little's law.
       The engine takes a page before it picks a channel and skips the
       channel while the free list is empty. The 512-channel workload is
       the design point of the frame buffer.
     - ``test=workload`` (``pages_peak``, ``underruns``), reference model
       (free list empty count)
   * - R5. The pages of an aborted frame had two owners, and the abort did
       not name its frame.
     - Channel 3 underruns in frame *k* with page P1 landed and P2 in
       flight, and the engine has already read header *k* + 2. The engine
       freed P1 and P2 and the refill freed them again at their last rows,
       so two fetches could share a page. The engine then skipped frame
       *k* + 2, a good frame, because its only frame state described that
       frame.
     - serious
     - Only the refill frees pages. A dropping channel's rows are copied to
       nowhere and each page is freed at its last row. Dropping ends at the
       first page that starts a frame, and the engine fetches the aborted
       frame to its end, so no frame identifier passes between the units.
     - ``test=underrun``, staging model

The runs that cover R1 to R5 pass at seed 1. The workload run gives no idle
result on seeds 1 to 5 and reaches 2.0 cycles a word (specification, section
Bench results).

Second review
-------------

A second review of the specification found the cases below. C1 and C3 to C5
are handled by the design as built. The fix for C2 is built, but its run
still gives idle and abort results, so it stays open.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - fix
     - status
     - covered by
   * - C1. Short frames run the free list dry.
     - 65-byte frames on every channel with 32-byte chunks take three
       fetches per frame (32, 32 and 16 bytes), each into a new page. At the
       full rate that needs about 142 pages of the 128, and the free list
       runs empty in the middle of frames.
     - Take the page when its data lands rather than when its read is
       issued. Built: a read in transit holds no page, and the pages peak at
       7 in the run.
     - handled. The pages peak at 11 in the run. The limit had moved to the
       context pipeline, which a landing, a copy and a first fetch per
       channel overloaded at frame ends. Landings now copy their own page,
       and header and posting operations overlap in the pipeline. No idle or
       abort result in the 4,608-cycle window on seeds 1 to 6 (38 at commit
       af11389, 1,063 at a871091).
     - ``test=short_frames``, reference model ``short``
   * - C2. Channels that stop getting slots hold all pages.
     - Four channels of depth 32 that lose their slots hold all 128 pages,
       and the other channels starve.
     - Limit the pages beyond each channel's first (``DEEP_LIMIT``, reset
       value 76), and add ``STOP``, which discards a channel's pages and
       reads. Both built.
     - open, listed as a miss. The running channels get 6 idle and no abort
       results in 4,560 cycles at commit a871091, at frame starts; the
       ``STOP`` checks of the run pass.
     - ``test=stalled_channels``, reference model ``stalled``
   * - C3. Row-valid timing can send stale data or data after an abort.
     - If row-valid is set with the segment write and the slot read wins
       the macro, the read finds the row valid before its data is written.
       If row-valid is set a cycle late, it can land after dropping was set
       and send mid-frame data after the abort.
     - Row-valid is set one cycle after the segment write is accepted. The
       drop check is made in that cycle and includes a drop decided in the
       same cycle.
     - handled. The pipeline model fails when both protections are removed.
     - ``test=landing``, pipeline model
   * - C4. A fabric reset aborts the wrong frame when only a dropping flag
       exists.
     - Frame A is intact, B lost its last page, and C is staged behind B. A
       flag set at the reset aborts A, which is being sent, or lets the
       rest of B run into C as one frame.
     - The page of a lost read gets an abort-marker row, which the refill
       copies into the segment at the lost data.
     - handled
     - ``test=fabric_reset`` (a directed phase builds A, B and C and checks
       all three, seeds 1 to 5), staging model
   * - C5. A frame whose last burst is lost in a fabric reset gets no
       completion.
     - The frame's last byte never lands, so no ``FRAME_DONE`` is posted
       and the host cannot reuse the buffer.
     - ``FRAME_DONE`` is posted with bit 59 set, in the channel's frame
       order.
     - handled
     - ``test=fabric_reset`` (seeds 1 to 8 pass)

Review of the second copy
-------------------------

The refill's second copy and urgent picks (specification, sections Refill and
fetch and Per-channel limit) were reviewed from the statement of work and the
text of an earlier draft of those sections. Two of its findings needed
changes of the design.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D3. Under full load, an urgent copy still waits behind the pick
       stages and a full copy queue.
     - A channel restarted after ``STOP`` is requested once in eight cycles
       while 380 channels run at the full rate. Its copy is urgent, but the
       four queue entries are held by plain copies, so the pick stalls and
       the loop from eligible to commit grows past the 16 cycles that the
       limit allows. At a frame boundary the request then finds no row and
       gets an idle result.
     - moderate
     - A fifth queue entry and credit are reserved for urgent copies, and
       urgent copies are granted, queued and started in F1 ahead of plain
       ones. Every copy of a channel at the limit is urgent, and engine
       operations yield to it. The specification derives a bound of 19
       cycles with four channels at the limit.
     - ``test=stalled_channels`` (every request of the restarted channel
       must get data from one calendar period after its first word; passes
       at seeds 1 to 20, and at 16 of 20 with 680 cycles of host latency,
       listed), ``test=limit``, ``test=limit_fixed``, ``test=limit_drawn``
   * - D4. A dropping channel stays urgent.
     - A channel that underran keeps its urgent flag while it drops the
       rest of its frame, so its discarded rows are copied ahead of other
       channels' urgent rows.
     - minor
     - The urgent flag is never set while a channel drops or is stopped,
       and a second copy needs the flag.
     - no port shows the order of copies. Mutant 23 of the draw on the
       merged RTL (urgent flag set while dropping) survives for that
       reason.

Review of the floorplan
-----------------------

The redrawn floorplan (specification, section Floorplan) was reviewed from
the statement of work and that section alone. The review worked the track
counts at each column, the slot path across the outline, the refill rows
from the frame-buffer macros to the segment macros, and the area and pin
counts. Outline, utilization, region shares, pin spans and pitches, keep-outs,
taps, the power grid's gaps and the scan chain counts were recomputed and
hold.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1. The fences of the halves are sized on the full core height but
       start at the foot of the macros.
     - Half A holds 2,791 um2 of cells in 47.24 um. On 84 um of height,
       less the keep-outs, that is 74% before scan and about 83% after,
       and half B 77% and 87%.
     - minor, since fences are off
     - None in the flow: fences are off by default and only guide global
       placement when asked for. The section now states the fill.
     - no run uses the fences
   * - F2. The crossing figures do not follow from the drawn regions, and
       the refill has partners on both sides of ``u_fb1`` and ``u_seg0``.
     - With the refill in the channel region, its 552 nets to the segment
       macros and its 451 to the slot reader cross that pair, at least
       1,003 nets, where fp1 counted 609 and 410.
     - moderate
     - The section gives the demand that the regions imply and says that
       the counts after placement come from a free placement.
     - crossing report of each placement (``3_place_crossings.rpt``)
   * - F3. The 2,387 tracks of a column are an upper bound.
     - Spacing beside the M6 straps, the M6 pads of the stacks to M8 and
       the M4 pads of the rail stacks take at least about 320 tracks, so
       at most about 2,066 are left, and 1,003 nets use 49% of them.
     - moderate
     - The section states the bound and holds the 70% rule against the
       lower figure. The global router's own capacity over each column was
       not read.
     - first global route of each run (overflow by layer)
   * - F4. Macros that touch were counted as separate columns, and a net
       that ends on a pin on a column's far face was not counted.
     - A refill net to a pin on the east face of ``u_seg0`` from west of
       ``u_fb1`` crossed neither column in the report.
     - minor
     - The report now takes touching macros as one column and puts each
       macro pin just outside the face that it is on.
     - crossing report from the next placement on
   * - F5. The region widths, and with them the macros and the slot pins,
       move with every change of the cell areas.
     - 10% more cells in half B moves the ``u_seg1``/``u_seg2`` line and
       the slot pins by 2.1 um, about 11 pin pitches, but the framer abuts
       the south edge and the ECO must keep pins and macros.
     - moderate
     - Open: the widths, macro origins and pin places are to be written
       into the scripts as fixed figures at the first sign-off, and the
       floorplan check to compare them.
     - not yet
   * - F6. The cell areas in the section disagree.
     - 19,486 um2 beside the Outline's 17,456 um2.
     - minor
     - The first is after the scan swap on a later RTL; the section says so.
     - none needed
   * - F7. A region-check count looks impossible for the host region.
     - 41,620 host cells in a region of 915 um2.
     - minor
     - The count is from run e3, when the host region held the engine; the
       section says so.
     - none needed
   * - F8. The power grid was tried on a test cell with only a small
       macro.
     - A 44 x 54 um cell cannot hold a frame-buffer or segment macro or a
       touching pair.
     - minor
     - The grid check of sign-off passed on the full block in so_ra561026
       (old columns). The new columns have not been through sign-off.
     - ``grid`` and ``ir`` of the next sign-off run
   * - F9. The die is said to be snapped to rows and sites, but it is not.
     - 484.875 um is 8,979.17 sites and 124.219 um is 460.07 rows, so the
       margins are not exactly 2 um.
     - minor
     - The section gives the four margins.
     - none needed
   * - F10. Clock wires are estimated on M5 alone, though the trunks run
       east to west.
     - The tree runs about 424 um east to west from its root near the slot
       pins, so its trunks must use M4 or M6.
     - minor
     - Open. The estimate was set from the M5 resistance that the router
       used; the extracted insertion of the next routed build will show
       the error. The flow passed the estimate under a name that the stock
       flow does not read until commit c4fcbc2, so every tree before it
       was built with the platform's clock wire.
     - ``check-skew`` of the next sign-off run

The review also noted that the segment macros' address may come from the
refill, which would make the slot read run through the channel region. That
is checked on the timing paths of the next run with the new columns.

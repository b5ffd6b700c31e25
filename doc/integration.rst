Kemi-TXBM integration notes
===========================

Kemi-TXBM buffers the transmit frames of one 20 Gb/s line group between host
memory and the framer. It is built with ``CHANNELS`` = 384 channels per
instance, and register ``ID`` gives the channel count. A WAN controller
carries two instances, one per line group, which gives 768 channels, not
1,024. The controller's goal of 1,024 channels therefore needs the planned
size to be revisited (specification, section Size).

The instances share nothing. Each has a separate framer slot interface,
queue manager streams, AXI4 read master, clocks and resets. Ports, packets,
records and registers are specified in the Kemi-TXBM interface, and these
notes add what the chip needs around them.

Clocks and resets
-----------------

* ``clk_core`` (800 MHz) comes from the framer's clock and enters on the
  south edge. ``clk_fabric`` (1.0 GHz) comes from the host interconnect and
  enters on the north edge. The two are asynchronous.
* Each reset may be asserted at any time, alone or with the other, and the
  two releases need no particular order. A port works from the third rising
  edge of its clock after its reset pin rises.
* Keep both clocks running while a reset is asserted. The flops reset
  synchronously, so the state and the ``slot_rsp_*`` outputs reach their
  reset values only on clock edges. The handshake outputs fall with their
  reset pin (interface, section Clocks and resets).
* After a core reset all channels are stopped. The host must write the
  ``CLASS`` registers and set up each channel again, and the framer treats
  all open frames as aborted. The interconnect must still complete the
  reads that were outstanding, because the block takes and drops their
  beats.
* ``rst_fabric_n`` must be the ARESETn of the interconnect's port that the
  block's AXI4 master connects to, so that both ends of the interface are
  reset together and no beat of an old read arrives after the reset. The
  block has one ID and cannot tell such a beat from a beat of a new read.
  Beyond that, a fabric reset alone needs no action. Frames that lost data
  are reported by ``FRAME_DONE`` with the lost bit and by ``ABORT``, and their
  buffers may be reused.

Framer
------

The framer's calendar must keep to three rules:

* Two requests are at least two cycles apart.
* One channel is requested at most once in eight cycles (one slot in four,
  1 byte a cycle).
* Every backlogged channel meets the full-rate rule of the interface,
  section Full rate, wherever full throughput is needed.

The response comes five cycles after the request. A channel number at or
above the channel count is ignored.

Host and queue manager
----------------------

* Records are built as the interface, section Host records, states. The host
  appends a frame by writing its bytes and a new stop record after them,
  then rewriting the old stop record's header in one 16-byte write, and then
  sending ``KICK``. The 16-byte write must reach memory as a single write, so
  that the block cannot read a half-written header.
* ``SETUP`` is accepted only for a stopped channel. For a busy channel it is
  answered with ``SETUP_REJECT``.
* During bring-up the host must start channels no faster than one every 8
  cycles. Channels started together all want their first page at once and
  can run the free list dry. The class settings below were measured only
  with this start rule.
* A frame's host buffer may be reused only after its ``FRAME_DONE``.
* The block never writes host memory, and all its reads use ID 0.

Rate classes
------------

The eight ``CLASS`` registers reset to 0x0000_1001 (depth 1, 32-byte
chunks, trigger 1). Program them before the first ``SETUP`` and give each
channel the class of its rate and frame size. A deeper class than a channel
needs takes pages from the other channels. The specification's class table
gives a setting for each channel count, and each has been run on the RTL.
The two most used are:

.. list-table::
   :header-rows: 1

   * - traffic
     - class value
     - depth, chunk, trigger
   * - every channel backlogged at the full rate
     - 0x0000_1001, the reset value
     - 1, 32 bytes, 1
   * - four channels at the per-channel limit, 1,518-byte frames
     - 0x0000_0214
     - 20, 128 bytes, not used

The results are given in the specification, section Bench results, and
each row of the class table is run on the RTL (specification, section Table
for other channel counts). The figures below are bench runs on the RTL of
commit 20aff7c. On the sustained workload the block reaches the full slot
rate: ``test=workload`` gave 5,000 data words in 10,000 cycles (2.0 cycles a
word) with no idle or abort result at seeds 1 to 10, and 65-byte frames on
every channel gave data on every request, in ``test=short_frames`` and with
a ``SETUP`` every 8 cycles and reads after a fixed 749 or 764 cycles
(``test=short_frames_full``, seeds 1 to 10). Four channels at the
per-channel limit (class 0x0000_0214) gave data on every request at seeds 1
to 5 in one, two or four refill groups, with the host latency fixed for the
run or drawn for each read, and so did a channel set up under load beside
three others at the limit (seeds 1 to 10). The class table's row for 128
channels gave data on every request on the RTL of commit 38ca728, where a
depth-1 channel with trigger 3 can take a second page (seeds 1 to 20). These
cases still give idle or abort results:

* three channels at the per-channel limit whose frames end in a last row of
  one word at about the same time can still give one idle result after
  such a row when the calendar leaves slots empty (copy-loop count only);
* frames of one slot word (7 or 8 bytes), which the rule admits from 410
  channels on. Frames of 7 to 16 bytes on 512 channels give data on every
  request at 662 to 727 cycles of host latency, but a few idle results at
  760 and 800 cycles (``test=shortest_frames_512``), because their frame
  starts then need more than the 254 read FIFO entries that picks may fill.
  Frames of 9 to 16 bytes on 384 channels give data on every request
  (``test=shortest_frames``);
* the row for 64 channels (0x0000_3204, ``DEEP_LIMIT`` 96) when every
  channel reaches a 4 KB cut behind a short last page at the same time
  (``test=class_row_64_depth``): idle results before the next frame, because
  each channel then needs two or three pages beyond its first. The row gives
  data on every request with random frames (``test=class_row_64`` and
  ``test=class_row_64_cut``, seeds 1 to 10).

A frame behind link records gives data from its sop word on
(``test=link_dry_start``, seeds 1 to 10 on commit d185e54), since the block
holds the sop row of a frame that may find its channel dry until more of
the frame's pages have landed (units document, slot reader), within the
idle allowance behind the link records.

Deep channels that stop getting slots, with the others at the reset class,
gave no idle or abort result in 100 runs between 0 and 800 cycles of host
latency on the RTL of commit a408cca and at seeds 1 to 5 on 3a0a58f, although
the pool reached 128 pages at every latency below 760 cycles. The rows for
64 and 32 channels hold the pool at or near 128 pages, so they leave no page
for a channel that stops being requested.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay
   * - ``slot_*``
     - south
     - ``clk_core``
     - 500 ps, load 4 fF
   * - ``qm_*``
     - north
     - ``clk_core``
     - 560 ps
   * - ``axi_*``
     - north
     - ``clk_fabric``
     - 500 ps

The minimum delay on all ports is 0. Inputs are driven by
BUFx2_ASAP7_75t_R, and outputs other than ``slot_*`` see 10 fF. The budgets
count from the mean clock arrival at the block's port registers, which the
Liberty view is to give as clock latency. The chip's clock tree must balance
the framer's and the queue manager's registers to that arrival.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``qm_*``, ``axi_*``, ``clk_fabric``, ``rst_fabric_n``
     - 317
   * - south
     - ``slot_*``, ``clk_core``, ``rst_core_n``
     - 83
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
   * - east
     - none
     - 0

The pin order and layers are given in the specification, section Floorplan.
The framer abuts the south edge. Signals use M1 to M7 only, and M8 and M9
carry the power mesh, with the block's VDD and VSS pins on M9. The IR
analysis feeds each rail at bump sites on a 50 um grid, VDD and VSS
alternating, aligned with the block's M9 straps. The grid is planned to use
the whole 3% static drop per rail at SS, so the chip's bumps and package are
outside that budget. No IR result is recorded yet, and a different bump
pattern needs its own run.

Scan
----

There are 16 chains. Chains 0 to 11 are clocked by ``clk_core`` and 12 to 15
by ``clk_fabric``. In shift both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. In function both are 0. ``scan_en`` is also the test
enable of all clock gates, and ``test_mode`` bypasses the reset
synchronizers.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - planned content
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with signal pins, M9 power pins and obstructions
   * - Liberty
     - timing model at SS and at FF, one corner a file
   * - netlist
     - Verilog of the routed block with scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the modes ``func`` and ``shift``

The Makefile does not build these views yet.

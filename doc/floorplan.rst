Outline
-------

The outline is fixed. It was set once from the synthesized netlist of the
RTL freeze, and the flow gives it as ``DIE_AREA`` and ``CORE_AREA`` so that
later changes fill it and never resize it. At 384 channels the
cells and macros take 30,065 um2 (17,456 um2 of cells and 12,608 um2 of
macros), and that area at 52% utilization and 4:1 gives a core of
480.8 x 119.9 um. The core height is a whole number of 0.27 um rows. The
macros stand 84 um tall, so the strip of logic under them along the south
edge is 35.9 um tall. The scan flops, put in after the floorplan, add another
2,198 um2 of cells (56% of the core). These figures are from the floorplan
of run v4, on the RTL of the freeze.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 480.816 x 119.880 um, 57,640 um2
   * - die
     - 484.875 x 124.219 um, 60,231 um2 (the core with margins of 2.05 and 2.16 um west and south, 2.01 and 2.18 um east and north)
   * - utilization at floorplan
     - 52.2%, cells and macros over the core
   * - strip under the macros
     - 35.88 um
   * - width beside the macro columns
     - 330.72 um

The 2 um margin between die and core holds the pin shapes and keeps the
straps of the grid clear of the die edge.

Macro placement
---------------

Every macro stands flush with the north core edge in a column, and
``u_ctx0`` stands on ``u_ctx1``. The macros are 84 um tall (the context
macros 42 um each), so every column leaves a strip of 35.9 um under it, and
each net between the logic on its two sides must pass through that strip or
over the column on M6. The columns are therefore placed so that no large
unit has partners on both sides of one.

We counted the nets between units, and between units and macros, in the
synthesized netlist of commit 4e97cf4 (nets with two to four owners):

.. list-table::
   :header-rows: 1

   * - pair
     - nets
   * - ``u_engine`` and ``u_refill``
     - 547
   * - ``u_reader`` and ``u_refill``
     - 451
   * - ``u_pages`` and each frame-buffer macro
     - 266
   * - ``u_refill`` and each frame-buffer macro
     - 256
   * - ``u_engine`` and ``u_context``, ``u_host``, ``u_pages``, ``u_bridge``
     - 224, 216, 211, 173
   * - ``u_refill`` and ``u_context``
     - 173
   * - ``u_refill`` and each segment macro
     - 138
   * - ``u_reader`` and each segment macro
     - 128
   * - ``u_context`` and each context macro
     - 138

The engine is the largest unit (7,358 um2 of the 19,486 um2 of cells after
the scan swap on RTL 4e97cf4), and its largest partner is the refill. The refill and the page
table must face both frame-buffer macros, and the refill and the slot reader
must face the segment macros. The frame-buffer macros therefore stand on
either side of one wide channel region that holds the engine, the refill,
the page table and the AXI bridge, and the context column stands at the
west edge, away from that traffic, facing the small host region. The refill
still has partners on both sides of the ``u_fb1`` and ``u_seg0`` pair: its
552 nets to the segment macros and its 451 to the slot reader cross it, so
the drawn regions put at least 1,003 nets over that pair.

.. list-table::
   :header-rows: 1

   * - from west
     - contents
     - width (um)
     - faces
   * - ``u_ctx0`` over ``u_ctx1``, MY
     - context store
     - 16.72
     - east
   * - host region
     - ``u_host``, ``u_context``
     - 52.0
     -
   * - ``u_fb0``, MY
     - frame buffer
     - 33.25
     - east
   * - channel
     - ``u_engine``, ``u_bridge``, ``u_pages``, ``u_refill``
     - 207.9
     -
   * - ``u_fb1``, R0, and ``u_seg0``, MY
     - frame buffer, segments of channels 0 to 255
     - 33.25 + 16.72
     - west, east
   * - half A
     - status entries of channels 0 to 255 (``u_reader/u_half_a``)
     - 47.2
     -
   * - ``u_seg1``, R0, and ``u_seg2``, MY
     - segments
     - 2 x 16.72
     - west, east
   * - half B
     - status entries of channels 256 and up (``u_reader/u_half_b``)
     - 23.6
     -
   * - ``u_seg3``, R0
     - segments of channels 256 to 511
     - 16.72
     - west

The script finds each macro as the one block instance below its wrapper
(``u_fb0`` and so on) and places it with ``place_macro``. That command
rounds the origin up to the pin grid, so each macro is asked for just under
one grid step lower and lands at most 48 nm below the edge. The fakeram pins
are all on the west edge on M4, so R0 faces west and MY faces east. The
fakeram views allow a quarter turn, but a turned macro has its M4 pins on a
horizontal edge, and the detailed router found no access point for them in
a trial with one turned ``fakeram_256x64`` (``DRT-0073``), so every macro
stays upright.

Back-to-back macros touch, ``u_ctx0`` starts on the west core edge and
``u_seg3`` ends on the east one. The macro columns take 150.1 um. The host
region is given 52 um, the width of the queue manager's pins above it. The
remaining 278.7 um is shared out among the other three regions in
proportion to the cell area of their units in the netlist that reaches the
floorplan. Each half is sized by the cells of its block of status entries,
which splits the channels as the segment pairs do: two thirds and one third
at 384 channels. The reader's own pipeline, the cells that belong to no unit
(the reset synchronizers) and the top level's wiring are left out of the
shares.
The strip under the macros is not counted, and it gives the slot nets and
the buffers of the long nets their room.

.. list-table::
   :header-rows: 1

   * - region
     - cell area at the floorplan (um2)
     - width (um)
   * - host
     - 915
     - 52.0 (its minimum)
   * - channel
     - 12,281
     - 207.9
   * - half A
     - 2,791
     - 47.2
   * - half B
     - 1,396
     - 23.6

The widths are recomputed on every run from the cells that the run
synthesizes, so a change of ``CHANNELS`` or of a unit moves the macros with
it. The order, the orientations and the flush edges do not change.

Nets across the columns
~~~~~~~~~~~~~~~~~~~~~~~

After placement the flow counts the nets whose pins lie on both sides of
each column (``3_place_crossings.rpt``) against the east-west tracks that
such a net can take: M4 and M6 in the strip below the column and M6 over
it, less the M6 straps (0.672 um in every 5.4 um). Macros that touch count as
one column. That gives 2,387 tracks a column, an upper bound: the spacing
beside the straps, the M6 pads of the stacks to M8 and the M4 pads of the
rail stacks take at least about 320 more, which leaves about 2,066. The
plan keeps every column under 70% of the lower figure. The 1,003 nets that
the regions imply over ``u_fb1`` and ``u_seg0`` use 49% of it. The placer
does not keep the units in their regions (below), so the counts after
placement differ from what the regions imply. In run gr4e97cf4, with the
context column between the host region and ``u_fb0``, the engine straddled
both columns. In run fp1, a free placement in the new columns (counted with
each macro on its own), the engine stays in the channel region:

.. list-table::
   :header-rows: 1

   * - column
     - nets, gr4e97cf4
     - nets, fp1
     - of 2,387 tracks, fp1
   * - ``u_ctx0`` and ``u_ctx1``
     - 954
     - 34
     - 1.4%
   * - ``u_fb0``
     - 990
     - 339
     - 14.2%
   * - ``u_fb1``
     - 806
     - 609
     - 25.5%
   * - ``u_seg0``
     - 1,344
     - 410
     - 17.2%
   * - ``u_seg1``
     - 710
     - 399
     - 16.7%
   * - ``u_seg2``
     - 351
     - 278
     - 11.6%

Strip under ``u_fb1`` and ``u_seg0``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the channel region and the slot reader or the segment
macros crosses the ``u_fb1`` and ``u_seg0`` column, in the strip under it
or over it on M6. Left free, global placement spread the slot reader into
that strip towards the refill, and 80% of the first global route's overflow
lay there (run cand). The flow therefore puts a soft placement blockage over
the strip (``STRIP_BLOCKAGE``, ``flow/global_place_pre.tcl``): global
placement keeps out of it, while legalization and the repair buffers of
later stages may still use it. A partial blockage that allows 30% of cells
cannot be used, because the detailed placer takes it for a hard one and
stopped on 11 slot-reader cells (``DPL-0034``).

With the blockage the placer splits the slot reader in two, one part west
of ``u_fb1`` beside the refill, and the nets between its parts cross the
column: 1,671 nets, 70.0% of the column's 2,387 tracks, against 859 without
the blockage. That meets the plan's limit of 70% only at its edge, and over
the lower track count (about 2,066) it is 81%. The global route has room
for them all the same, since they now cross over the whole height of the
strip (runs/25_congestion_closure.rst).

Regions and fences
------------------

The regions give the column widths, and the placer decides where each cell
goes. Without fences it keeps the macros' neighbours close but does not keep
the units in their columns: on the placement of run e3 (RTL of commit
a871091, when the host region held the engine as well) the region check
(``make check-regions``) counts 17,764 of 41,620 host cells, 15,727 of
37,210 channel cells, 1,497 of 4,608 entries of half A and every entry of
half B outside their columns.

The flow can fence regions for global placement (``KEMI_FENCES``, a list of
region names). Each fence is an exclusive ``odb`` region over its column.
The fences of the two halves are sized like the regions, on the full core
height, but start at the foot of the macros, so they are filled to about 74%
before scan. The strip under them stays free for the slot reader's own
pipeline next to the slot pins. The fences guide global placement only and
are removed before legalization, which failed inside them (``DPL-0017`` on a
page-table flop, and 340 buffers over the macros beyond the legalizer's
reach).

Fences are off by default, because every fenced placement came out much
longer than the free one. The half-perimeter length of the placed nets was:

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - placer settings
     - length at the end (million um)
     - outcome
   * - e3
     - none
     - timing and routability driven
     - 1.18
     - converged at overflow 0.098
   * - place3
     - all four
     - timing and routability driven
     - 2.16
     - diverged (``GPL-0324``), reverted to overflow 0.194
   * - e1
     - all four
     - timing driven only
     - 1.70
     - diverged in the channel fence, reverted to overflow 0.193
   * - e2
     - the halves only
     - timing and routability driven
     - 2.06
     - diverged in half A
   * - e4
     - all four
     - timing driven only, density 0.75
     - 2.32
     - converged at overflow 0.100

Which nets grew was not traced. The netlist has many nets that fan out to
every channel (``alloc_beats`` and ``u_reader/commit_meta_row`` have 385 to
388 loads each), and with fences the host and channel columns start at 52%
while the strip under the macros stays almost empty. Sizing the regions to
the connections as well as to the cell area is open, and so is the region
check.

Keep-outs and taps
------------------

Rows stop 1.08 um (four rows, twenty sites) short of every macro, and each
row end holds a tap cell as its endcap. Taps stand every 25 um along each
row, so no cell is more than 12.5 um from the tap of its row, well inside
the kit's 30 um. Because the macros are flush with the north and east
edges, no row shorter than 14 um is left beside them. The tap script removes
any row that still gets no tap.

Pins
----

The pins follow ``flow/pin_order.cfg``, which gives each group its edge, the
span it is centred on and its pitch. The script places them with
``place_pin``, which moves each pin onto a track of its layer.

.. list-table::
   :header-rows: 1

   * - group
     - edge, layer
     - centred on
     - pitch (um)
     - pins
   * - ``slot_*``, ``clk_core``, ``rst_core_n``
     - south, M5
     - the line where ``u_seg1`` meets ``u_seg2`` (x = 425.8 um)
     - 0.192
     - 83
   * - ``qm_*``
     - north, M5
     - the host region
     - 0.384
     - 132
   * - ``axi_*``, ``clk_fabric``, ``rst_fabric_n``
     - north, M5
     - the channel between the frame-buffer macros
     - 0.288
     - 185
   * - ``scan_*``, ``test_mode``
     - west, M4
     - the strip under the context column
     - 0.96
     - 34

The clock and reset pins sit in the middle of their groups. ``scan_in[k]``
and ``scan_out[k]`` are neighbours, from chain 0 in the south to chain 15 in
the north.

Power grid
----------

Signals use M2 to M7, with M1 inside the cells, and M8 and M9 carry only
the supplies.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
   * - M9
     - vertical straps, the block's VDD and VSS pins
     - 1.6
     - 10.8

The rails reach M5 through via stacks, M5 meets M6 directly, and M9 meets M8
through arrays at a cut pitch of 0.114 um. M7 carries no strap, so M8 is
reached from M5 through stacked vias. Two details of that stack come from
the kit:

* A stack whose M6 pad touched an M6 strap of the other net would short, and
  pdngen drops it. Each M6 pair occupies 0.672 um of every 5.4 um, which
  leaves a gap of 4.73 um. The M8 pair (two 1.6 um straps 1.0 um apart, 4.2 um
  in all) is laid into every second gap, so the stacks touch no M6 strap.
* The deck allows no M6 shape taller than 0.64 um. Each stack is therefore
  five cuts long at a pitch of 0.1 um, which also keeps V6 and V7 apart by
  more than the deck's 45 nm.

The fakeram supply pins are M4 stripes across the whole macro. The M5 straps
cross them and reach them through V4. The rails follow the rows, so they
stop at the keep-out. We tried the grid on a test cell of 44 x 54 um with
one macro. It passed ``check_power_grid`` on both nets, and the kit's
KLayout deck marked only the via-array rules V2.M3.AUX.2 to V7.M8.AUX.2,
which sign-off counts among those that stock blocks break.

Scan
----

After the floorplan, every plain flop is replaced by the scan flop of the
same drive and edge, under the same name, with its scan enable on
``scan_en``. The reset synchronizers keep their asynchronous flops and stay
out of the chains. After global placement the flops of each clock are cut
into bands of equal count from south to north, 12 for ``clk_core`` and 4 for
``clk_fabric``. A chain starts at its ``scan_in`` pin, runs east through the
lower half of its band and comes back west through the upper half to its
``scan_out`` pin. The scan flops have only QN, so each chain inverts at every
stage.

* A chain may not end on a synchronizer's first stage, so such a flop moves
  one place up its chain.
* A lockup latch (``DLLx1``, open while its clock is low) goes wherever a
  rising-edge flop feeds a falling-edge flop. The design has no falling-edge
  flop, so no latch is needed.
* ``build/flow/reports/asap7/kemi_txbm/base/scan_chains.txt`` lists each
  chain's flops in shift order.
* ``scan_en`` reaches every scan flop and clock gate (31,939 loads at the RTL
  of commit a871091). Timing-driven placement would call repair_design on
  it, which rebuilds the Steiner tree of the whole net for each buffer and
  had not finished after 17 minutes. The loads are therefore taken off the
  net for global placement and put back behind a buffer tree built from
  their placed locations: groups of at most 24 loads, split by location,
  each behind a ``BUFx4`` at its centre, level by level (1,390 buffers in
  three levels).

After the tree the chains are stitched again in clock-tree order
(``restitch_chains_by_clock_tree`` in ``flow/setup.tcl``): within each
window of 128 consecutive flops, each half of a chain takes its flops in the
order of a walk of the clock tree, so that neighbours share most of their
clock path and their scan-input hold is met by the tree rather than by
buffers. ``scan_chains.txt`` is rewritten in the new order. The window
was 64 until run bkw128, which left 1,090 hold buffers after the tree
against 1,546 (runs 23 and 25).

At 384 channels 25,752 flops become scan flops. The core chains hold 1,951
or 1,952 flops and the fabric chains 582 or 583.

Clocks
------

``clk_core`` enters in the middle of the slot pins on the south edge and
``clk_fabric`` in the middle of the AXI pins on the north edge. Up to
placement the clocks are ideal. The flow times ``constraints/func.sdc``,
which holds ``scan_en`` at 0. The scan flops keep setup and hold arcs on
their scan input that do not depend on the enable, so the shift paths are
still repaired for hold. A first run that left ``scan_en`` free spent its
repair on the enable's fanout of 28,000 pins instead.

The trees are built by the flow's tree builder from the two root nets only
(``flow/cts_pre.tcl``, ``flow/cts.tcl``):

* A clock gate with more than 8 flops is cloned, and its flops are shared
  among the clones by recursive bisection of their places. Each clone sits
  at the centre of its flops. At 384 channels 703 gates are split and 1,332
  clones added.
* Each gate is sized by its load, from ``ICGx2`` for two flops to
  ``ICGx8DC`` for eight, so that every gated branch has about the same delay
  and slew.
* The builder gets ``-no_insertion_delay``, so gates, flops and macros are
  sinks of one register tree, and ``-clk_nets`` with the two root nets, so it
  builds nothing behind a gate. Leaves hold at most 12 sinks within 25 um,
  and trunks get a buffer every 40 um.
* Clock wires are estimated on M5 (``flow/rc.tcl``), where the tree is
  routed, instead of the platform's mean clock resistance.
* After the tree the SDC is read again with ``::clock_tree_built`` set, so
  that port delays count from the mean arrival at the port registers. Setup
  is then repaired to 30 ps of slack and hold to 10 ps at FF, with the kit's
  hold buffers ``HB1xp67`` to ``HB4xp67`` allowed.

The gated flops trail a leaf by the gate's delay, about 25 ps at FF. The
larger spread comes from the last level of the tree, where a buffer drives
up to 15 leaves across the region and the far ones lag by up to 120 ps at
FF. ``runs/04_clock_tree.rst`` records the trees we tried.

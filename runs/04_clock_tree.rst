Clock tree
==========

The placement of run place2 (RTL of commit a00d9e6, the floorplan with the
status halves split by entry range) was taken through the clock tree
several times. Each run read the same ``3_place.odb``. Timing is at SS for
setup and FF for hold, with propagated clocks, after the SDC was read again
with the tree built. "Tree" rows are before any repair.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - core setup
     - core hold (endpoints)
     - fabric hold
     - hold buffers
   * - cts1
     - stock builder, macros moved to leaves by hand
     - +14.5
     - -107.0 (3,575)
     - -23.2
     - 20,176, the repair's limit
   * - cts3, tree
     - ``-no_insertion_delay``
     - -58.0
     - -138.4 (6,954)
     - -136.2
     - -
   * - cts4, tree
     - and gates over 12 flops cloned
     - -103.1
     - -206.1 (8,733)
     - -44.3
     - -
   * - cts6, tree
     - and root nets only, gates sized by load
     - -55.0
     - -119.2 (8,334)
     - -33.5
     - -
   * - e1, tree
     - and two levels of sink clustering
     - -56.1
     - -164.1 (9,987)
     - -31.3
     - -
   * - e2, tree
     - and buffers every 40 um
     - -44.4
     - -120.5 (7,905)
     - -31.3
     - -
   * - cts8, tree
     - e2 with gates over 8 flops cloned, sizes up to ICGx8DC
     - -51.3
     - -124.5 (7,791)
     - -44.1
     - -
   * - cts8
     - after repair, hold buffers ``HB*`` allowed
     - +33.4
     - -63.1 (593)
     - +0.9
     - 725, area +5.1%

Most flops sit behind one of 2,079 clock gates. The stock builder takes a
gate for a macro with an insertion delay of its own and builds the gates a
separate tree. In cts1 that tree ended about 150 ps ahead of the free flops
(for example ``g_entry[156].meta0`` at 353 ps against ``stage_meta0`` at
501 ps at FF), and hold repair ran into its buffer limit. With
``-no_insertion_delay`` the gates join the register tree, but the builder
then put two to four buffer levels behind the two large gates
(``u_refill/u_data_gate``, 256 flops, and ``u_reader/u_row_gate``, 128) and
one level behind the 128 page and 160 read-FIFO gates of 17 to 19 flops,
without counting them in its balance. Cloning the gates over the limit, and
giving the builder only the root nets, leaves every gated flop one gate
below a leaf.

The remaining skew is in the last level of the tree. A level-6 buffer
drives 11 to 15 leaf buffers spread over the region, and the wire to the
far ones costs up to 124 ps at FF::

  clkbuf_6_56__f_clk_core/Y (BUFx12)   11   43.0 fF   43.9   322.7
  clkbuf_leaf_350_clk_core/Y (BUFx12)  13   38.2 fF  100.0   422.7
  u_reader/g_entry[343].u_meta0_gate.u_cell/GCLK (ICGx5)   25.8   448.5

Two levels of clustering and buffers every 40 um did not shorten these
wires. The hold buffers of the kit (``HB1xp67`` to ``HB4xp67``), which the
platform's ban on ``xp`` cells removes, fix a miss with one cell where
``BUFx2`` needed four, and took the repair from 20,176 buffers to 725. The
repair stopped at -63.1 ps with 593 endpoints left on scan inputs of the
status entries, which the routing stage repairs again.

Not done: an own trunk with its taps placed by script, which would remove
the long leaf wires, and a measurement of the clock-pin slew at the typical
corner (the gate outputs reached 52 ps at FF).

Second pass to global route
===========================

The second pass starts again from synthesis on the RTL of commit a871091
(110,492 cells after the flow's synthesis, 29,363 um2 with the macros; core
477.0 x 119.1 um at 52.1%). It tried to hold the units to their regions with
fences, gave ``scan_en`` a buffer tree, and took two placements through the
clock tree and global routing. Neither global route is ready for detailed
routing.

Scan enable
-----------

Timing-driven placement called repair_design on the 31,939 loads of
``scan_en``. It rebuilt the Steiner tree of the whole net for each buffer
(seen with gdb in ``pdr::primDijkstra`` under ``RepairDesign::repairNet``)
and had not finished after 17 minutes. Marking the net dont_touch did not
stop it. The loads are now taken off the net for global placement
(``flow/global_place_pre.tcl``) and come back behind a tree of ``BUFx4``,
at most 24 loads a buffer, built from the placed locations (1,390 buffers in
three levels).

Fences
------

Each region of the floorplan can be made an exclusive fence for global
placement (``build_fences`` in ``flow/setup.tcl``, regions named in
``KEMI_FENCES``). The first try stopped in global placement with ``GPL-0301
Utilization 152.785 % exceeds 100%``, because the scan swap makes each flop
anew and the new flops had lost their group. The swap now keeps the group.
Legalizing inside the fences then failed twice, first on 340 buffers that
timing-driven placement had left over the macros (``DPL-0036``), then on a
page-table flop in the channel fence at half density (``DPL-0017``). The
fences now guide global placement only and are removed before legalization.

Every fenced placement came out far longer than the free one:

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - placer settings
     - net length at the end (million um)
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
     - ``GPL-0324 Divergence detected``, reverted to overflow 0.194
   * - e1
     - all four
     - timing driven only
     - 1.70
     - diverged in the channel fence, reverted to overflow 0.193
   * - e2
     - the halves only
     - timing and routability driven
     - 2.06
     - diverged in half A (stopped)
   * - e4
     - all four
     - timing driven only, density 0.75
     - 2.32
     - converged at overflow 0.100 (stopped after global placement)
   * - keep0
     - all four
     - as place3, with the placer's repairs kept virtual
     - 1.94 at iteration 595
     - setup -16.8 ps after legalization

In place3 the routability step inflated cells in fences that were already
at 52%, and the placer reverted to an iteration with the length doubled
(1.14 million um at iteration 250). Fences are therefore off by default.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - place3, cts9, route2 (fences)
     - e3 (no fences)
   * - setup WNS core / fabric after placement (SS)
     - +57.6 / +110.6 ps
     - +79.4 / +58.8 ps
   * - unit cells outside their columns (``check-regions``)
     - 4 entries of half A
     - 17,764 host, 15,727 channel, 1,497 half A, 2,304 half B
   * - clock gates split, clones
     - 927, 1,396
     - as place3
   * - setup WNS core / fabric after the tree and repair
     - +7.4 / +30.4 ps
     - +32.1 / +31.0 ps
   * - hold WNS core / fabric after repair (FF)
     - -92.2 ps (260) / -18.4 ps (3)
     - -105.6 ps (850) / -20.2 ps (19)
   * - hold buffers
     - 12,198 (+4.7% area)
     - 
   * - global-route usage, overflow
     - 82.3%, 671,995
     - 42.3%, 18,593
   * - setup / hold WNS core at global route
     - 
     - -217.9 ps (1,123) / -121.7 ps (1,170)

The clock-gate split of ``flow/cts_pre.tcl`` stopped in its legalization on
154 flops of the engine's read FIFO (``DPL-0036``), which global placement
had packed at 95 to 100% over about 60 x 30 um. Every legalization of the
clock-tree stage may now move a cell as far as it must.

Hold repair after the tree ended with ``RSZ-0064 Unable to repair all hold
checks within margin``. In cts9 the worst paths run from one page-table flop
to the scan input of the next in its chain, with 177 ps between the two
clock arrivals at FF. The capture flop's leaf buffer drives 13 gates through
88.8 fF and takes 104.5 ps, against 28.5 ps for the launch flop's leaf
(placement parasitics). Why that leaf is so long was not traced.

The first global route of cts9 lost an hour to the clock rules: with
overflow left after five rounds, the router takes the non-default rule off
one clock net at a time and routes five more rounds, about 15 minutes a net,
for nine nets. The global-route stage now takes the rules off first.

Where the e3 route overflows
----------------------------

Route2 (fenced) never came near routing, with the placement's length
doubled. The free placement e3 uses 42% of the tracks but still overflows
18,593 times, against 177 in route1 of the first pass (RTL a00d9e6)::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2      1090745    552182   50.62%  4 / 0 / 2278
  M4      1241995    637053   51.29%  5 / 0 / 4257
  M6       958949    460021   47.97%  5 / 0 / 11893
  Total   7316474   3094342   42.29%  19 / 6 / 18593

The overflow is horizontal and lies over the macro columns: x 300 to 350 um
(``u_fb1`` and ``u_seg0``) and x 150 to 200 um (``u_ctx0``, ``u_ctx1`` and
``u_fb0``). Counted on the clock-tree database, 1,464 nets have pins on both
sides of the ``u_fb1`` column, 881 of them inside the slot reader and 206
inside the refill, and 1,046 nets cross the ``u_ctx0``/``u_fb0`` column, 338
inside the engine and 332 of them the enables of the engine's per-channel
state gates. Without fences the placer lets these units straddle the macro
columns, and their own nets then cross over the macros, where only M6 runs
horizontally. With fences the units stay apart and the nets between them
grow instead. The floorplan needs revising before the next detailed route:
the regions sized and ordered by the nets that cross between units, and the
per-channel vectors of the engine and slot reader kept on one side of a
macro column.

The route script of route2 went on into detailed routing before the global
route had been read. It was stopped after 44 minutes, 21 of them in pin
access, at 10% of the first round with 20.8 GB in use.

The detailed router was also started on e3 (6 threads) to see its memory
with ``scan_en`` buffered, knowing that the overflow would not clear. Pin
access took 15 minutes. The first round then grew as in the first pass, with
the violations counted only from 30% on::

  Completing 10% with 0 violations.      elapsed time = 00:03:46, memory = 18810.47 (MB)
  Completing 20% with 0 violations.      elapsed time = 00:07:27, memory = 32330.94 (MB)
  Completing 30% with 25155 violations.  elapsed time = 00:10:11, memory = 36913.12 (MB)

It was stopped there, 10 GB short of the machine's memory. The growth of
about 13 GB for each tenth of the first round was also seen in route1 and in
route2, with 177, 18,593 and 671,995 global-route overflows, so the
overflow is not its only cause. The router's memory also grows with its
thread count, so the next detailed route runs with 4 threads and nothing
beside it, and stops if it passes 40 GB.

Not done in this pass: a detailed route to the end, the ECO stage
(``flow/eco.tcl``, written and never run), fill, extraction, GDS and the
sign-off run.

Floorplan, scan order and clock-gate groups
===========================================

The first global route of run gr4e97cf4 overflowed 1,496 times, in two
hotspots: the engine below ``u_fb0`` (x 120 to 220 um) and the slot reader
below the segment macros (x 300 to 360 um). Run record 10 named what fills
them: hold buffers on scan inputs and the clones of the per-channel clock
gates. We took the three causes one at a time and judged each at global
route. Every run below is ``make cts`` and ``make stage-grt`` with 6 or 8
threads on the RTL of commit 4e97cf4, in the fixed outline of commit 35189fb
(die 484.875 x 124.219 um), except gr4e97cf4, whose outline came from 52%
utilization (483.6 x 123.9 um).

Floorplan
---------

The crossing report of gr4e97cf4 showed that most nets over the columns were
the units' own nets, not nets between units::

    column            west um    east um     nets  owners of the pins
    u_ctx0+u_ctx1      142.37     159.09      954  u_engine 662, u_refill 44, ...
    u_fb0              159.09     192.34      990  u_engine 727, u_refill 44, ...
    u_seg0             335.30     352.02     1344  u_reader 909, u_refill 132, ...

The engine had been given the host region west of the context and
frame-buffer columns, but its largest partner, the refill (547 nets), stands
between the frame-buffer macros, so the placer split it across both columns.
We counted the nets between units and macros in the synthesized netlist and
redrew the columns from them (the plan, section Macro placement): the
context column moves to the west edge, facing a host region of 52 um, and the
engine joins the page table, refill and bridge in one channel region of
208 um between the frame-buffer macros. No macro is turned: a trial with one
``fakeram_256x64`` turned a quarter (R90), so that its pins faced the logic
below it, stopped in the detailed router::

    [ERROR DRT-0073] No access point for m/rd_out[0] (fakeram_256x64).

Run fp1 is the new floorplan with the flow otherwise unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - gr4e97cf4
     - fp1
   * - nets over ``u_ctx0``/``u_ctx1``, ``u_fb0``, ``u_fb1``, ``u_seg0``, ``u_seg1``, ``u_seg2``
     - 954, 990, 806, 1,344, 710, 351
     - 34, 339, 609, 410, 399, 278
   * - setup core / fabric, placed
     - +104.0 / +47.1 ps
     - +56.2 / +107.9 ps
   * - setup after the tree, hold
     - -0.6 / +35.1 ps, -0.4 ps
     - +34.7 / +61.3 ps, +2.6 ps
   * - first global-route overflow (M2, M4, M6)
     - 1,496 (402, 626, 426)
     - 84 (20, 43, 20)
   * - wire length at global route
     - 2,041,754 um
     - 2,024,778 um
   * - setup and hold after repair at global route
     - +0.5 / +31.2 ps, +3.3 ps
     - +18.4 / +44.2 ps, +0.2 ps

The worst column of fp1 (``u_fb1``) uses 25.5% of its 2,387 east-west tracks.
What overflows now lies inside the units: 48 of the 51 congestion markers of
fp1 fall in two 20 um columns, x 200 to 220 um (30 markers) and x 300 to
320 um, west of ``u_fb1`` (18 markers), and 50 of them are horizontal. In the
same places in run fp3, 685 of the nets named by the first hotspot's markers
belong to the engine and 350 of the second's to the slot reader. The page table still goes west of ``u_fb0`` with part of the
engine, so ``check-regions`` would still fail, and it was not run.

Scan order
----------

The chains are stitched by location after global placement, before the
tree exists. A scan input's hold is judged with the part of the two clock
paths that the flops do not share derated by 5% each way, so a link between
distant branches of the tree misses hold by up to 30 ps. Only 3,417 of the
30,135 links of fp1 join flops of one clock net.

The flow now stitches the chains again after the tree and before hold repair
(``restitch_chains_by_clock_tree`` in ``flow/setup.tcl``): within each window
of consecutive flops, each half of a chain takes its flops in the order of a
walk of the clock tree, branches west to east on the way out and east to
west on the way back. We chose the window on the tree database of gr4e97cf4,
by the scan inputs whose hold slack at placement parasitics falls under the
4 ps that repair aims for, with every hold buffer on the chain bypassed:

.. list-table::
   :header-rows: 1

   * - window (flops)
     - scan inputs under 4 ps
     - chain length
   * - 1 (the stitch's order)
     - 5,780
     - 59.2 mm
   * - 24
     - 2,164
     - 88.2 mm
   * - 64
     - 1,100
     - 112.2 mm
   * - whole chain
     - 448
     - 140.7 mm

Ordering each window by its clock nets alone, in the order in which they
first appear, left 4,119 to 5,026 inputs under 4 ps, so the tree walk is
what helps: neighbouring leaves share most of their path. We took a window
of 64. Run fp3 is the placement of fp1 with the new order:

.. list-table::
   :header-rows: 1

   * - figure
     - fp1
     - fp3
   * - links on one clock net
     - 3,417
     - 10,185
   * - hold buffers on scan inputs after the tree
     - 7,356
     - 1,331
   * - all ``HB4xp67`` cells after the tree
     - 8,943
     - 2,659
   * - setup after the tree, hold
     - +34.7 / +61.3 ps, +2.6 ps
     - +30.0 / +61.2 ps, +3.4 ps
   * - first global-route overflow
     - 84
     - 125
   * - wire length at global route
     - 2,024,778 um
     - 2,075,782 um
   * - setup and hold after repair at global route
     - +18.4 / +44.2 ps, +0.2 ps
     - +11.2 / +44.6 ps, +4.0 ps

The hold buffers on scan inputs are near the goal of 1,000, but the longer
chain costs 51 mm of wire and 41 more overflows, most of them in the
engine's hotspot (33 markers against 16). The window is a trade between the
two, and neither end meets the goal of no overflow.

Clock-gate groups
-----------------

After the tree of fp1, 1,802 of the gates were split into 8,733 clones, 7% of
the cells. The flops of one gate lie far apart because the placer lays the
per-channel registers out in bit slices, one for each bit of the channel read
mux. At placement in gr4e97cf4 the half perimeter of a gate's flops had a
median of 86.6 um in the engine (p90 173.6 um), 31.2 um in the slot reader
and 14.8 um in the page table.

We tried to pack the flops of each gate of 2 to 24 flops together after
global placement, held there while the rest of the cells were placed again
from where they stood:

* packed at each gate's median, the placement did not converge: the packed
  groups overlapped where gates shared a median, and the placer stopped at
  an overflow of 0.53 (``GPL-0305``, run gg);
* packed into bins of 8.64 x 4.32 um at most half filled with flops, nearest
  the median first (run fp2), the placement converged and the tree split
  only 34 gates into 503 clones, 3,097 gate instances in all. But the bit
  slices could no longer form: the wire length at global route rose to
  2,565,829 um, the first global route overflowed 17,731 times, and setup was
  +4.9 ps after the tree and -85.2 ps on the routed estimate before repair.
  The run was stopped in its repair.

The packing is not in the flow. The clock-gate clones remain at 7% of the
cells, against the goal of 3%, and the clock tree's insertion was not
measured in these runs.

The present RTL in the new floorplan
------------------------------------

Run cand is the same flow on commit d09ffe1, with the RTL of the per-channel
limit fix (commit 48acbf6, 121,662 cells after synthesis against 112,756),
which fills 53.9% of the fixed core at the floorplan. Run cand2 is cand with
minimum widths of 60 and 30 um for the halves of the slot reader (44.96 and
22.48 um by area in cand), taken from the channel region (211.3 down to
188.7 um), because in cand the slot reader spilled west under ``u_fb1`` and
``u_seg0``:

.. list-table::
   :header-rows: 1

   * - figure
     - cand
     - cand2
   * - nets over ``u_fb1``, ``u_seg0`` / ``u_seg1``, ``u_seg2``
     - 824, 859 / 535, 281 (each macro on its own)
     - 662 / 551 (touching macros as one column)
   * - setup core / fabric, placed
     - +11.7 / +114.9 ps
     - +55.2 / +96.1 ps
   * - setup after the tree, hold
     - +28.1 / +46.2 ps, -7.5 ps (3 endpoints)
     - +13.7 / +39.3 ps, -11.6 ps (7 endpoints)
   * - gates split by the tree stage, hold buffers on scan inputs
     - 1,786 into 8,610 clones, 1,355
     - 1,774 into 8,346 clones, 2,266
   * - first global-route overflow (M2, M4, M6)
     - 476 (133, 172, 169)
     - 358 (20, 128, 197)
   * - wire length at global route
     - 2,224,491 um
     - 2,237,954 um
   * - setup and hold after repair at global route
     - -14.3 ps (1 endpoint) / +32.0 ps, +1.4 ps
     - -70.2 ps (30 endpoints) / +39.6 ps, +4.0 ps

In cand, 80% of the congestion markers lie between x 300 and 340 um, where
the slot reader's own nets fill the strip under ``u_fb1`` and ``u_seg0``, and
the worst path after repair at global route is the segment write data from
``u_refill/f3_other`` to ``u_seg3``. Its path carries five hold buffers
(``HB4xp67``), one of them driving 19.7 fF with a slew of 467 ps, because
the segment macros are clocked 88 to 97 ps after the refill's flops (clock
network delay 557 ps at the flop, 645 and 655 ps at ``u_seg3`` and
``u_seg1``) and each fakeram input needs its own hold time on top. In cand2
the reader keeps to its halves and the overflow falls by a quarter, but the
worst paths are now the refill's abort channel to the reader's row-valid
flags of every channel (``u_refill/abort_channel`` to
``u_reader/valid_q``), which span the wider halves. After the tree the
worst path of cand2 starts at the core reset synchronizer, whose clock pin
is reached 309 ps after the capturing flop's.

Neither run meets the goal for detailed routing (no overflow, +30 ps on both
clocks, hold met). The flow keeps the widths by area (cand), which has the
better timing, and the minimum widths of the halves stay a trial.

Floorplan check
---------------

The floorplan check (``scripts/check_floorplan.tcl``) now holds the fixed
outline: ``DIE_AREA`` and ``CORE_AREA`` as set, a die of at most 60,300 um2
at 4:1, and the new macro order with ``u_ctx0`` on the west edge. On the
databases of fp1 it passes with ``flow/config.mk``, and with the settings of
commit 9a69a3c, which sized the core from ``CORE_UTILIZATION``, it fails::

    FLOORPLAN CHECK FAIL: setting DIE_AREA is unset, expected 0 0 484.875 124.219
    FLOORPLAN CHECK FAIL: setting CORE_AREA is unset, expected 2.052 2.160 482.868 122.040

Not run
-------

No detailed route, sign-off or ``check-regions`` on any of these runs. The window of 64 was chosen on
one database, and other windows were not run through the flow.

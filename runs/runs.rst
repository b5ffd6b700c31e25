Runs
====

One row for each run that decided something. Timing is at the SS corner
with 5% OCV and the limits' uncertainties, in ps. A dash means the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / fabric
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, CHANNELS 512 and 384
     - 1d107f3
     - synthesis (Yosys, unplaced)
     - -
     - -
     - -
     - -
     - -
     - 86,541 and 73,413 cells
     - 01_first_synthesis.rst
   * - bench2, function checks
     - a00d9e6
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 02_workload_throughput.rst
   * - place1, first placement
     - a00d9e6
     - detailed placement
     - +8.9 / +77.7
     - 0 / 0
     - -9.5 (ideal clocks)
     - -
     - -
     - 29,487 um2, 56%
     - 03_first_placement.rst
   * - place2, status halves by entry range
     - a00d9e6 RTL, 8ec6e3f flow
     - detailed placement
     - +0.1 / +139.9
     - 0 / 0
     - -9.8 (ideal clocks)
     - -
     - -
     - 55.6% of the core
     - 04_clock_tree.rst
   * - cts1, stock clock tree
     - a00d9e6 RTL
     - clock tree and repair
     - +14.5 / +99.8
     - 0 / 0
     - -107.0, 3,575 endpoints, 20,176 hold buffers
     - -
     - -
     - -
     - 04_clock_tree.rst
   * - cts8, gates split and sized, one register tree
     - a00d9e6 RTL, 8ec6e3f flow
     - clock tree and repair
     - +33.4 / +88.4
     - 0 / 0
     - -63.1, 593 endpoints, 725 hold buffers
     - -
     - -
     - 60.8% of the core
     - 04_clock_tree.rst
   * - route1, own global route
     - a00d9e6 RTL, flow of this commit
     - global route; detailed route stopped in its first round
     - -114.6 / +42.3
     - -37,305 / 0
     - -60.8, 690 endpoints
     - 177
     - 53,125 at 80% of the first round
     - -
     - 05_first_route.rst

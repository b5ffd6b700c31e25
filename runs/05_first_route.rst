First route
===========

The clock tree of run cts8 (``runs/04_clock_tree.rst``) was taken into
global and detailed routing. The RTL is that of commit a00d9e6 and the
flow that of commit 8ec6e3f plus the routing settings of this record.

Global route
------------

The stock global-route stage did not finish. Its first route left a few
hundred overflows after 30 rounds, then disabled the non-default rule of a
clock trunk and started 30 rounds more, at one to two minutes a round. A
second try that allowed the overflow still stopped, in the stage's own
reroute after repair, on ``GRT-0116 Global routing finished with
congestion``, because that reroute is called without leave for overflow.
The flow now has its own stage (``flow/global_route.tcl``): one route of five
rounds that keeps the overflow for the detailed router, with no repair.

::

  Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
  M2      1022081    ...       45%     1 / 0 / 12
  M4      1141582    ...       44%     1 / 0 / 23
  M6       894234    ...       32%     2 / 0 / 98
  Total   6782431    2363580   34.9%   6 / 6 / 177

The overflow sits in half A and its edges (x 275 to 325 um, y 20 to 80 um),
where the placer packed most of the status entries. The whole die is used
at 35%, so the regions and not the total are short of tracks.

Timing with global-route parasitics, before any repair at this stage:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (SS)
     - TNS
     - hold WNS (FF)
     - hold endpoints
   * - ``clk_core``
     - -114.6
     - -37,305
     - -60.8
     - 690
   * - ``clk_fabric``
     - +42.3
     - 0
     - +3.7
     - 0

The worst setup paths all start at the core reset synchronizer
(``u_core_reset.second``) and end on the refill's ready flags
(``u_refill/ready_q[*]``), the path that the placement record already named.
The RTL of the next commit takes the reset out of the bridge's
``beat_valid`` and registers the landing notice into the refill, which gives
those paths 730 ps of slack before placement. The hold misses are on scan
inputs of the status entries, behind the long leaf wires of the tree.

Detailed route
--------------

The detailed router ran with 8 threads and at most 20 rounds. Pin access
took 11 minutes. The first round then grew in memory with its violations
and was stopped at 80%, to leave memory for other runs::

  Completing 60% with 39010 violations.
  elapsed time = 00:43:53, memory = 39769.70 (MB).
  Completing 80% with 53125 violations.
  elapsed time = 00:49:59, memory = 43081.43 (MB).

The first round of a detailed route often ends with many violations that
later rounds clear, so the count alone does not decide. Where they lay was
not read before the stop. Together with the overflow of the global route,
it points to half A, where the placer packed most of the status entries.
Before the next route the entries should be spread over both halves (a
fence for each half, or a lower density there), and ``scan_en`` (29,196
pins, no buffer tree because case analysis keeps repair away from it) needs
a tree of its own.

Not run: repair at global route, the end of the first round and the rounds
after it, fill, the final report, extraction, GDS and the sign-off run on a
routed database.

Kit ECO mechanics on the flow's gcd example
===========================================

The late kit update is closed by an ECO on the first sign-off database
(``make kit-eco``, ``flow/kit_eco.mk``). No routed database of the block
exists yet, so we ran the ECO's scripts on the small ``gcd`` design that
OpenROAD-flow-scripts ships for ASAP7, outside the repository. Nothing of
this trial says how the block will close. It shows that the steps run in
order, that every banned cell is replaced and that only the touched nets are
routed again.

Set-up
------

- ``gcd`` built to ``6_final`` with the stock flow (2 threads, 136 s). It
  uses RVT only and has no banned cell, so ``check-kit-netlist`` passes on
  its netlist (376 instances).
- A test copy of ``6_final.odb`` with the LVT and SLVT LEFs read in and ten
  banned cells forced by ``swapMaster``: six ``DFFHQx4`` flops to SLVT and
  four ``AO22x1`` gates to ``AOI22x1``. The second swap inverts those gates'
  outputs, which does not matter for a trial of the layout steps.
- The copy's SDC with the clock at 1,000 ps instead of 310 ps, because gcd
  is closed at the fast corner only and misses the slow one by far at its
  own period.
- ``make kit-eco`` with ``FLOW_ARGS`` pointing at gcd's configuration and
  work folder, ``KIT_ECO_START`` at the test copy, ``FLOW_THREADS=2``, the
  hold margins of the block (10 ps, 4 ps for scan inputs) and all three
  flavours (``ASAP7_USE_VT``) so that fill and GDS know every cell.

Fault found on the way
----------------------

The first version extracted the start database with the scaled rules in
the same session as the replacement and repair. The route of the written
database then stopped with ``[ERROR DRT-0206] checkConnectivity error`` after
31 nets reported ``pin not visited``, and a second try with the
neighbouring nets' wires removed left 3,801 violations after five rounds.
The same happened on the test copy with no cell changed at all (4,708
violations in the first round), and not without the extraction, so
``extract_parasitics`` changes the wires in memory. The extraction now runs
in a process of its own (``flow/kit_eco_extract.tcl``), and the route step
writes its database before it extracts.

Result
------

Figures are from OpenSTA in the ECO's own sessions, at SS for setup and FF
for hold, with parasitics extracted from the routed wires.

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS
     - TNS
     - hold WNS
     - instances
   * - test copy, platform kit
     - -73.9 ps
     - -79.8 ps
     - +0.6 ps
     - 376
   * - test copy, scaled rules, banned cells kept
     - -78.3 ps
     - -89.2 ps
     - -0.2 ps
     - 376
   * - banned cells replaced (updated kit)
     - -77.9 ps
     - -88.4 ps
     - -4.6 ps
     - 376
   * - after repair, before the route
     - +20.4 ps
     - 0
     - +18.0 ps
     - 389
   * - routed, filled and extracted
     - +14.9 ps
     - 0
     - +18.1 ps
     - 389

The change list (``kit_eco_changes.txt`` of the variant) has 75 rows:

.. list-table::
   :header-rows: 1

   * - reason
     - cells
   * - banned (SLVT sequential), same drive, L flavour
     - 6
   * - banned (4-input x1), next weaker drive
     - 4
   * - setup repair (flavour swaps)
     - 6
   * - hold repair (new hold buffers)
     - 13
   * - sequential cell back to LVT
     - 29
   * - legalization, moved
     - 17

The 29 flops moved to LVT are gcd's own RVT flops, which the plan's rule
(every sequential cell LVT) puts back. 58 cells changed, 125 nets were
touched and 59 of them had wires to remove. The route of those nets went
from 66 violations to 0 in four rounds, 254 fill cells were placed, and
the GDS step reported ``All LEF cells have matching GDS/OAS cells``.

The whole target, with ``make kit-update``, took 4 min 8 s on two threads,
and no process of it held more than 1.4 GB. An earlier run of the same
steps, with the kit already written, gave the same figures and change list.

Repair times the nets that it makes without wire (``[WARNING EST-0027] no
estimated parasitics. Using wire load models.``), since the other nets carry
the start's extracted parasitics. Setup fell from +20.4 ps to +14.9 ps once
the new nets were routed and extracted.

The own checks on the trial:

- ``check-kit-netlist`` on the test copy:
  ``FAIL check-kit-netlist: 10 of 694 instances are banned cells:
  AOI22x1_ASAP7_75t_R (4), DFFHQx4_ASAP7_75t_SL (6)``.
- ``check-kit-netlist`` on the ECO's ``6_final.v``:
  ``PASS check-kit-netlist: none of 389 instances is a banned cell``.
- ``check-kit-macros`` on the trial: ``FAIL check-kit-macros: no macro in
  .../forced/6_final.odb``, since gcd has none. Its pass and its failure on
  moved macros were shown on the block's floorplan database
  (``doc/checks.rst``).

Not checked
-----------

- Nothing ran on the block. Its memory and time in the extraction, repair
  and route steps are not known, and the route of run ra561026's ECO stage
  outgrew the machine.
- The AOI and OAI x1 cells have no allowed cell of the same drive, so the
  block's 1,350 of them in the synthesized netlist of run cand go to
  ``xp5``. Setup repair must make up the weaker drive.
- ``signoff run signoff/kemi_txbm_eco.toml`` has not run past ``lock``. The
  ``corners`` check read the updated Liberty copies as the project's own,
  and stopped on the missing ECO database.
- No DRC or LVS of the ECO's GDS, and no gate-level run of its netlist.

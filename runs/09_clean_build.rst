Clean build and the tree-stage fixes
====================================

This pass ended the sign-off run on the layout of run v4c, wrote the
hand-off views, built the design from a clean checkout with ``make
signoff``, and tried three fixes of the clock-tree and global-route stages on
the placed database of v4.

The rest of the sign-off run on v4c
-----------------------------------

The first sign-off run on v4c (``runs/08_first_detailed_route.rst``) had
been stopped before routing, clocks, sdc, constrained, exceptions, goals,
faults and record ended. ``signoff run --only
routing,clocks,sdc,constrained,exceptions,goals,faults,record --record`` ran
them on the same layout (run so_rest, 6 jobs, 96 minutes), with the shift
mode's resets held inactive (below):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - sdc, constrained, exceptions
     - pass (23, 19 and 3 items); constrained notes that the resets are
       bounded by ``set_max_delay`` alone, with no port budget
   * - clocks
     - fail: the tree is built and the port registers lie within their
       spread at every corner (clk_core 58.5 ps at SS against 62.5, clk_fabric
       47.0 ps against 50), but 11 of 30,155 clock pins have more than 60 ps
       of slew at TT, the worst 108 ps at ``u_reader/g_entry[48].open``
   * - routing
     - open (pending): 4 of 40 rule items pass; the router's 31,645
       violations, 8,331 of them M2 end-of-line keep-outs
   * - goals
     - error: with ``--only`` the bench did not run, so the run had no
       ``bench_window_cycles`` or ``bench_underruns`` to judge; func_r4
       measured both
   * - faults
     - N/A: the configuration lists no project fault
   * - record
     - N/A: the run wrote its five figures (wire length 1,753,690 um,
       144,859 timed endpoints, 23 exceptions, 766 excepted endpoints, 1 ns
       longest ``set_max_delay``) and compared none

The shift-mode setup miss of -657 ps (``rst_core_n`` into the bridge's
synchronizer of the core reset, through the test-mode reset bypass) came
from timing the reset ports as tester inputs of their own clock: the port's
500 ps budget from the mean clock arrival counts against the crossing's 1 ns
bound. The tester holds the resets inactive while the chains shift, so the
shift mode now holds them at 1 by case analysis (commit 91396cc), and reset
stays timed in the functional mode.

Hand-off views
--------------

``make handoff`` on v4c wrote the GDS, LEF, netlist, SPEF, Liberty for the
slow and the fast corner (each in a session of its own, from the functional
SDC without ``set_driving_cell``) and the SDC of both modes, in 20 minutes
with 2 threads. The views were not read back into another tool.

Clean build
-----------

Run r91396cc is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` in a
fresh clone of commit 91396cc, with ``build/`` a link to an empty folder and
the limits folder beside the clone. Commit 91396cc stops the detailed router
after its first round (``DETAILED_ROUTE_END_ITERATION = 0``), skips the
antenna repair after routing, and takes the ECO stage out of ``make route``,
so that a build from a clean checkout ends within a working day.

* Synthesis to the tree (21:37 to 22:45) reproduced v4 exactly: the same
  stage reports after placement (+51.0 / +97.5 ps setup, -6.7 ps hold) and
  after the tree (+31.7 / +40.4 ps, -122.2 ps on 187 endpoints), at 12
  threads where v4 had 8.
* The first global route was stopped three minutes in by a ``pkill`` that
  was aimed at a trial's global route and matched this one's command line
  too. ``make signoff`` was started again in the same clone; synthesis,
  floorplan, placement and the tree were up to date and not redone.
* The global route gave v4's figures again (1,350 overflows, -46.0 ps setup,
  -96.6 ps hold), and the detailed router its first round of v4b again,
  108,315 violations, in 1 hour 26 minutes with a peak of 48.9 GB.
* The finish stage then stopped: ``6_1_fill`` found no ``5_route.odb``
  (ORD-0007). The ECO stage had copied its database to that name, and with
  the ECO stage out of ``make route`` nothing made it. Commit cffdcf4 adds
  the flow's own copy steps to ``make route``. In the clone, still at
  91396cc, ``make stage-5_route stage-5_route.sdc stage-finish stage-gds``
  took the routed database on, and the rest of the recipe of ``make
  signoff`` followed by hand: ``signoff run signoff/kemi_txbm.toml -j 12``,
  then ``make -k bumps-check checks handoff``.

The sign-off run of the clean build (run so_clean, 12 jobs, from 01:15)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, size, design, structure, placement, grid, crossings, equiv,
       macros, power, parasitics, corners, ir, rtl, sdc, constrained,
       exceptions
     - pass
   * - bench, coverage, mutants
     - pass: 16 of 16 runs (74 s of simulation in all), coverage 3 of 3,
       and the mutants' bars, with the survivors of func_r4 (16, 22, 28 and
       29 of the draw; 94, 99, 100, 103 and 109 of control logic)
   * - gatesim
     - pass, 24 of 24
   * - slack
     - open: setup -148.1 ps on 113 endpoints in func at SS (the path of
       v4c), hold -102.3 ps on 174 endpoints at FF, -80.7 ps at TT and
       -52.1 ps at SS, the same in shift mode; no setup miss in shift mode
   * - electrical
     - open: 14,366 pins over the slew limit at SS (5.6 ns on the clones'
       ``SE`` pins), 92 over the capacitance limit
   * - clocks
     - fail: 13 of 30,155 clock pins over 60 ps at TT, worst 111 ps at
       ``u_reader/g_entry[48].open`` (no pending row at 91396cc)
   * - lvs
     - open: 4,130 shorts, VDD to VSS among them (1,180 in v4c)
   * - drc
     - open: 23 of 26 rule items fail in the 128 windows that the deck ran
       (14 of 17 in v4c); the first markers of each rule lie mostly at x 150
       to 190 um, beside the ``u_ctx0`` and ``u_fb0`` columns
   * - routing
     - open: 4 of 44 rule items pass; the check counts 85,775 router
       violations (the router's own count was 108,315)
   * - goals
     - pass: 10,000 slot words in 20,000 cycles (2.0 a word), no underrun
   * - record
     - error: commit 91396cc has no ``runs/signoff.csv`` (so_rest wrote it
       after that commit)
   * - levels, faults, frozen, rebuilt, antenna
     - N/A

The run ended ``SIGNOFF FAIL``: 22 checks passed, clocks and record failed,
and routing, drc, lvs, slack and electrical are open on the pending list,
in about 100 minutes. Its other figures: 72.1 mW at the power check's corner, a
static drop of 14.9 mV (2.37%), a port-register spread of 59.7 ps, a mean
clock latency of 555 ps, 1,756,807 um of wire and 2,182,614 vias. Shift mode
now meets setup by +658 ps at SS, where so_full had -657 ps.

The own checks and the hand-off views ran in the clone beside the sign-off
run (``make -k bumps-check checks handoff`` into folders of their own, 01:19
to 01:51): ``bumps-check``, ``check-scan`` (16 chains, 30,151 flops, 4,766
shift cycles), ``check-xprop`` (139 control bits known from cycle 4 of
reset), ``check-slvt`` (11.4%) and ``check-util`` (64.3%) pass;
``check-skew`` (insertion 696 ps on clk_core and 255 ps on clk_fabric) and
``check-regions`` (the counts of v4c) fail, as on v4c; and all hand-off views
were written.

Tree-stage fixes
----------------

Trial v5 started from the placed database of v4 (``3_place.odb``) with three
changes to the clock-tree stage:

* after the clock gates are split, each leaf net of the ``scan_en`` tree that
  carries more than 24 loads gets a buffer tree of its own (332 leaves), since
  repair leaves a net under case analysis alone;
* the clock drivers that legalization left more than 40 um outside their
  sinks' box are moved back to the sinks' centre before repair (the three
  drivers of ``runs/08_first_detailed_route.rst``, 41.6, 63.1 and 94.0 um);
* ``repair_design`` runs after the tree, before timing repair, for the
  enable nets that the clones share (444 nets, 884 buffers).

At the tree stage, before and after repair (own stage reports, SS setup and
FF hold):

.. list-table::
   :header-rows: 1

   * - figure
     - v4
     - v5
   * - core hold before repair
     - -166.8 ps, 4,810 endpoints
     - -108.8 ps, 4,546 endpoints
   * - core setup after repair
     - +31.7 ps
     - +11.9 ps
   * - core hold after repair
     - -122.2 ps, 187 endpoints
     - -60.5 ps, 104 endpoints
   * - hold buffers
     - 14,847
     - 14,968
   * - global-route overflow
     - 1,350
     - 1,745
   * - core setup at global route
     - -46.0 ps, 39 endpoints
     - -159.8 ps, 56 endpoints
   * - core hold at global route
     - -96.6 ps, 162 endpoints
     - -25.2 ps, 75 endpoints
   * - slew and capacitance misses at global route
     - 495 pins (224 ``SE``, 211 ``ENA``)
     - 41 pins (none on ``SE`` or ``ENA``)

The slew and capacitance counts come from ``report_check_types -max_slew
-max_capacitance -violators`` on each global-route database with the
global-route parasitics, over both corners. The one ``scan_en`` pin left is
the input of the tree's root buffer (500 ps), which the port drives across
the core.

The new worst setup path at global route runs from ``u_refill/f3_row``
into the write data of ``u_seg0`` and ``u_seg2``: hold repair after the tree
put a delay cell (HB4xp67) ahead of a long net to the two macros, which the
global route made 22.6 fF, with 530 ps of slew and 303 ps of delay.

Trial v5b took the tree of v5 into a global-route stage that repairs on the
routed estimate before it routes the changed nets again: ``repair_design``
(76 nets, 108 buffers), setup repair without buffer removal, so that the
hold buffers stay (79 cells resized, one buffer), and hold repair (1,126
endpoints below the 10 ps margin; 26 minutes). A first try opened the
incremental route before repair, as the stage reads more naturally; each
parasitic update then searched the congested nets again, and
``repair_design`` had not passed 6,000 of 141,000 nets after 25 minutes, so
it was stopped. Repair now runs before the incremental route is opened, as in
the stock stage. At global route, after the changed nets were routed again:

.. list-table::
   :header-rows: 1

   * - figure
     - v4
     - v5
     - v5b
   * - core setup (SS)
     - -46.0 ps, 39 endpoints
     - -159.8 ps, 56 endpoints
     - +30.2 ps
   * - fabric setup (SS)
     - +15.1 ps
     - +14.2 ps
     - +33.8 ps
   * - core hold (FF)
     - -96.6 ps, 162 endpoints
     - -25.2 ps, 75 endpoints
     - -7.8 ps, 2 endpoints
   * - slew and capacitance misses
     - 495 pins
     - 41 pins
     - 4 pins, all on the ``scan_en`` port net
   * - overflow
     - 1,350
     - 1,745
     - 1,907 (a fresh global route of the repaired netlist)

The stage took 45 minutes with 4 threads, against 8 without repair. The
overflow of v5b comes from a separate global route of its final database
(probe, not the stage's own incremental route, which printed no total). Each
trial added nets, and the overflow grew with them: the horizontal layers
M2, M4 and M6 carry 576, 719 and 585 of the 1,907, the vertical M7 is 9%
used. The detailed route of v5b did not fit beside the clean build, whose
router needs the machine's memory; it is the next run.

Clock gates far from their flops
--------------------------------

The clocks check of the rest run found 11 clock pins over 60 ps of slew at
TT. The worst, ``u_reader/g_entry[48].open``, and ``next_row`` of the same
entry hang on a clock gate that stood at x 295.9 um while the two flops
stand at 381.4 and 369.0 um (the other nine pins were not traced). The split of the tree stage moved a gate to its first group's
centre only when it split the gate; gates whose flops fit one group stayed
where placement put them, near their enable logic. On the tree database of
v4 (and of v5), 40 of 10,697 gates stood more than 20 um outside their
flops' box, the farthest 73.1 um. Commit 7ddcf88 moves every gate. Trial
v5c repeated the tree stage of v5 with it: no gate stands more than 20 um
outside its box (the farthest 4.4 um), and after repair setup is +10.8 ps
and hold -70.7 ps on 118 endpoints, against +11.9 ps and -60.5 ps on 104 in
v5. Its global route with repair (the stage of commit 129322e, 3 threads,
45 minutes) gave +16.7 ps core and +33.8 ps fabric setup and -2.4 ps hold on
2 endpoints, against +30.2 ps and -7.8 ps for v5b; the stage's first route
had 1,916 overflows (1,745 for v5). The slew at the moved gates' flops was
not measured.

Constant nets
-------------

The tree database of v5c, read with the placement estimate, still had 86
pins over the slew or capacitance limit, the worst on nets that case
analysis holds constant in the flow's SDC: 1,356 ps on the test-mode reset
bypass (``_10_``, ``_12_``), 1,152 ps at the inputs of the scan-enable tree's
top level, which the port drives across the core, and up to 509 ps at its
next level. Repair leaves a constant net alone, though both nets switch in
the tester's modes. A first fix, repeaters every 60 um from the ``scan_en``
port, mended only the top level and was dropped. Commit 9f00e6e lifts the
case analysis of ``scan_en`` and ``test_mode`` for the tree stage's design
repair (450 nets, 904 buffers) and sets it again after. Trial v5d, the tree
stage of v5c with it, left 14 pins over a limit (worst 337 ps on a leaf of
the clones' scan-enable trees) with the same slack after repair as v5c
(+10.8 ps setup, -70.7 ps hold on 118 endpoints). v5d has not been through
the global route.

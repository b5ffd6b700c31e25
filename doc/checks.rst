Kemi-TXBM own checks and hand-off views
=======================================

The sign-off command judges function, logic, timing, layout and the decks.
Six short scripts of our own cover what it does not measure: the scan
chains, unknown control outputs after reset, the threshold-voltage mix, the
utilization, the clock insertion at the port registers and the units'
regions. Each is a make
target in ``scripts/checks.mk``. By default it reads the routed database
(``6_final.odb``, ``6_final.v`` and ``6_final.spef`` of the flow), prints one
line that starts with ``PASS`` or ``FAIL`` and gives its figure, and exits
non-zero on a miss. A missing file, a tool that stops or a log without a
result line is a failure. ``make checks`` runs all six.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - checks
     - limit
   * - ``check-scan``
     - netlist (``SCAN_NETLIST``), chain list of the stitch step
       (``SCAN_CHAINS``)
     - every scan flop is in exactly one of the 16 chains, and a pattern
       shifted through each chain comes out after its length
     - exact length and polarity
   * - ``check-xprop``
     - netlist (``XPROP_NETLIST``)
     - no control output is unknown once reset has acted
     - none unknown
   * - ``check-slvt``
     - database (``SLVT_DB``)
     - SLVT share of the logic instances, and the flavour of every flop,
       latch and clock gate
     - SLVT at most 32% (statement of work, section Targets), sequential
       cells and clock gates LVT (the plan, section Late kit update)
   * - ``check-util``
     - database (``UTIL_DB``)
     - cells and macros over the core area
     - none, a figure against the 52% start
   * - ``check-skew``
     - database (``SKEW_DB``) with parasitics (``SKEW_SPEF``)
     - clock insertion at the slow corner, and the clock arrival at the
       registers of each port group
     - insertion at most 450 ps on ``clk_core`` and 150 ps on
       ``clk_fabric`` (the plan, section Clock insertion)
   * - ``check-regions``
     - placed database (``REGIONS_DB``, ``3_place.odb`` by default)
     - every cell of a unit stands in its region's column
     - none outside, 1 um of play

``CHECK_DB``, ``CHECK_NETLIST`` and ``CHECK_SPEF`` move all checks to another
stage at once. ``CHECK_THREADS`` (default 4) sets the threads of Verilator and
openroad.

Scan shift
----------

``scripts/scan_chains.py`` reads the chain list that the stitch step writes
(``scan_chains.txt`` in the flow's reports) and the netlist. It fails when a
scan flop of the netlist is in no chain, when a listed flop is missing from
the netlist or listed twice, and when a flop's clock, traced back through
the buffers and clock gates of the tree, is not the clock of its chain. The
testbench drives both clocks from one source, so only this trace finds a
chain that crosses clocks. The script passes each chain's length to the
testbench.

``scripts/scan_shift_tb.sv`` runs the netlist in shift mode. It holds
``scan_en`` and ``test_mode`` at 1 and both resets inactive, and drives both
clocks at 100 MHz from one source. Each chain gets its own pseudo-random sequence for twice the longest chain
plus 128 cycles. Inputs change after the falling edge and outputs are sampled
before the rising edge, so a falling-edge flop or a lockup latch in a chain
adds no stage. Every scan flop drives the next stage from ``QN``, so a chain
of odd length inverts. A chain passes only when every bit after its length
comes back with that polarity. A failing chain is searched for the input and
delay that its output repeats, which tells a short or long chain, a chain
joined to another and a broken one apart.

The cell models are generated in ``build/checks/models`` by
``scripts/cell_models.py``. Yosys writes the logic, flops and latches from
the kit's Liberty functions (TT views of the three flavours), the ICG models
are written from their Liberty state table, and taps, fillers and decaps
become empty modules. The memories use the kit's models with their specify
blocks removed. Verilator builds the testbench in about four minutes on four
threads and runs it in under a second. Icarus took 13 minutes for the same
run, so it is not used here.

Unknown outputs after reset
---------------------------

``scripts/xprop_tb.sv`` is a four-state Icarus run on the netlist with the
same models. Both resets are asserted at the start and released after 20
core cycles, and the block then runs 300 more core cycles with every input
idle and legal (no request, no doorbell, ``qm_cpl_ready`` and ``axi_arready``
at 1). From the fourth core cycle on, the outputs below are sampled before
every rising edge of their clock, and any X or Z fails the check:

* ``slot_rsp_valid``, ``slot_rsp_abort``, ``slot_rsp_sop``, ``slot_rsp_eop``,
  ``slot_rsp_bytes`` and ``slot_rsp_data``, which are 0 at every edge without
  a response,
* ``qm_db_ready``, ``qm_cpl_valid``, and ``qm_cpl_data``, which is 0 while
  ``qm_cpl_valid`` is 0,
* ``axi_arvalid`` and ``axi_rready``.

``axi_araddr``, ``axi_arlen`` and ``scan_out`` are not checked, since the
interface gives them no value while ``axi_arvalid`` is 0 or in function.
Icarus 13 cannot read the RTL (``txbm_pkg.sv`` stops it with a non-constant
index), so the check runs on netlists only. ``XPROP_NETLIST`` can name the
synthesized netlist.

Threshold voltage
-----------------

``scripts/check_slvt.tcl`` counts the standard-cell instances of the
database by flavour (``_L``, ``_R``, ``_SL``). Taps, fillers and decaps are
left out of the count, and so are the macros. Every instance that Liberty
marks as sequential, flops, latches and ICGs alike, must be LVT. An
instance of an unknown flavour or without a Liberty view fails the check.

Utilization
-----------

``scripts/check_util.tcl`` gives the standard-cell and macro area over the
core area, and the standard-cell area over the core area outside the
macros. Fillers and decaps count as free area. The figure is compared with
the 52% start but has no bar, so the check fails only when it cannot read
the database.

Clock insertion at the port registers
-------------------------------------

``scripts/check_skew.tcl`` reads the database with the kit's SS views and
the functional constraints, with the clocks propagated. Without
``SKEW_SPEF`` it estimates parasitics from placement with the flow's wire
settings (``flow/rc.tcl``), which serves for the clock-tree database
(``SKEW_DB=.../4_cts.odb SKEW_SPEF=``). The registers are the flops and
latches, and the clock gates and memories are left out. The arrival of a
register's clock is taken midway between its early and late derated
arrival. For each clock it gives the insertion delay over all registers and
their mean, which is the reference of the port budgets. For each port group
(``slot_*`` and ``qm_*`` on ``clk_core``, ``axi_*`` on ``clk_fabric``) it
gives the first registers behind the inputs and the last ones ahead of the
outputs, their spread and their largest distance from the clock's mean. The
check fails when the insertion exceeds the plan's figure
(``SKEW_INSERTION_PS``) or a port register is on the other clock. The
distance of the port registers from the mean is reported only, because the
sign-off command holds it in its check ``clocks``.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``. They read
``6_final.*`` by default, and ``HANDOFF_DB``, ``HANDOFF_GDS``,
``HANDOFF_NETLIST`` and ``HANDOFF_SPEF`` select another stage. With
``HANDOFF_SPEF`` empty, parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - target
     - file
     - written by
   * - ``handoff-gds``
     - ``kemi_txbm.gds``
     - copy of the flow's GDS
   * - ``handoff-lef``
     - ``kemi_txbm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``handoff-lib``
     - ``kemi_txbm_slow.lib``, ``kemi_txbm_fast.lib``
     - ``write_timing_model``, one openroad session for each corner
   * - ``handoff-netlist``
     - ``kemi_txbm.v``
     - copy of the flow's netlist, without physical cells
   * - ``handoff-spef``
     - ``kemi_txbm.spef``
     - copy of the flow's extraction
   * - ``handoff-sdc``
     - ``kemi_txbm_func.sdc``, ``kemi_txbm_shift.sdc``
     - ``write_sdc`` after reading each mode's constraints on the database

The timing models are written from a run-time copy of
``constraints/func.sdc`` without ``set_driving_cell``, so that their input
arcs follow the integrator's driver. Each corner has its own session,
because a session with both corners loaded gives the fast view the slow
clock-to-output. The macros have typical views only, so both models carry
the same memory timing. The written constraints name a register clock pin
as the reference of every port delay, so they no longer source the SDC
procedures of the sign-off command, as the committed constraints do.

Results
-------

The routed database does not exist yet. Every check was run on the placed
database (``3_place.odb``) and on the clock-tree database built from it
(``4_cts.odb``), with netlists written from them by ``write_verilog``
without the physical cells, and with the chain list of that placement. The
default of each input was overridden to name them. Run times are wall-clock
times on a machine busy with other runs, with four threads.

.. list-table::
   :header-rows: 1

   * - check
     - placed database
     - clock-tree database
     - time
   * - ``check-scan``
     - ``PASS check-scan: 16 chains, 25752 flops, 4032 shift cycles``
     - the same line
     - 3.5 to 3.9 min, of which the run is under a second
   * - ``check-xprop``
     - ``PASS check-xprop: 139 control output bits known in 316 core and
       395 fabric cycles, from cycle 4 of reset on``
     - the same line
     - 37 to 44 s
   * - ``check-slvt``
     - ``PASS``, SLVT 9,500 of 94,504 instances (10.1%)
     - ``PASS``, SLVT 9,790 of 112,596 instances (8.7%)
     - 9 s
   * - ``check-util``
     - ``PASS``, utilization 55.6% (standard cells 16,861 um2)
     - ``PASS``, utilization 60.8% (standard cells 19,643 um2)
     - 2 s
   * - ``check-skew``
     - ``FAIL``, no clock tree (see Bad inputs)
     - ``FAIL``, insertion 430 to 565 ps on ``clk_core`` and 193 to
       270 ps on ``clk_fabric``
     - 50 s

The chains hold 1,951 or 1,952 flops on ``clk_core`` and 582 or 583 on
``clk_fabric``, and every one of the 25,752 scan flops is in a chain on its
own clock. The synthesized netlist (``1_2_yosys.v``) also passes
``check-xprop``. The core is 461.2 x 115.0 um (53,049 um2) and the macros
take 12,608 um2.

On the clock-tree database, ``check-skew`` reports the lines below. The
insertion delay exceeds the plan's figures by 115 ps on ``clk_core`` and
120 ps on ``clk_fabric``, so either the tree or the plan's figures must
change before the check can pass. The port registers sit up to 55 ps from
their clock's mean, which the sign-off check ``clocks`` judges. An earlier
tree on the same placement gave 672 and 281 ps, and with
``SKEW_INSERTION_PS="clk_core 700 clk_fabric 300"`` that run ended with
``PASS check-skew``.

::

   clk_core: 23423 registers, insertion 430 to 565 ps, mean 495 ps, budget 450 ps
   clk_fabric: 2333 registers, insertion 193 to 270 ps, mean 249 ps, budget 150 ps
   slot: 81 registers on clk_core, arrival 451 to 463 ps, spread 12 ps, mean 458 ps, at most 44 ps from the clock's mean
   qm: 126 registers on clk_core, arrival 441 to 476 ps, spread 35 ps, mean 463 ps, at most 54 ps from the clock's mean
   axi: 181 registers on clk_fabric, arrival 193 to 255 ps, spread 61 ps, mean 212 ps, at most 55 ps from the clock's mean

We have not yet run any check on the routed database, nor ``check-skew``
with extracted parasitics, nor the copies of ``handoff-gds``,
``handoff-netlist`` and ``handoff-spef``, whose inputs the flow writes only
at its last stage.
``handoff-lef``, ``handoff-lib`` and ``handoff-sdc`` were run on the earlier
clock-tree database with estimated parasitics, in 3.5 min together.

Bad inputs
----------

Each check was seen to fail once. The inputs are made by the scripts in
``tests/cases`` from the placed database (``3_place.odb``, and
``build/checks/3_place.v`` written from it by ``write_verilog``), in
``build/checks/cases``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input and command
     - result
   * - ``check-scan``
     - one link of chain 5 skips a flop
       (``python3 tests/cases/scan_skip_link.py build/checks/3_place.v
       build/flow/reports/asap7/kemi_txbm/base/scan_chains.txt
       build/checks/cases/scan_skip_link.v``, then
       ``make check-scan SCAN_NETLIST=build/checks/cases/scan_skip_link.v
       SCAN_WORK=build/checks/scan_bad``)
     - ``chain 5: 1952 flops expected, 1022 of 2080 bits wrong, output
       carries chain 5 after 1951 flops, inverted`` and ``FAIL check-scan:
       1 of 16 chains wrong``
   * - ``check-scan``
     - chains 3 and 4 swap their scan inputs at flop 500
       (``python3 tests/cases/scan_cross_link.py build/checks/3_place.v
       build/flow/reports/asap7/kemi_txbm/base/scan_chains.txt
       build/checks/cases/scan_cross_link.v``, then ``make check-scan`` on it)
     - ``chain 3: 1952 flops expected, 1037 of 2080 bits wrong, output
       carries chain 4 after 1952 flops``, the same for chain 4, and ``FAIL
       check-scan: 2 of 16 chains wrong``
   * - ``check-scan``
     - a chain list that puts chain 12 on the other clock (``sed 's/^chain
       12 clk_fabric/chain 12 clk_core/'`` on the list, then ``make
       check-scan SCAN_CHAINS=...`` on the clock-tree netlist)
     - ``FAIL check-scan: chain 12 on clk_core holds
       u_bridge/u_r_fifo.g_row[14].word[54]$_DFF_P_, clocked by
       clk_fabric``, before any simulation
   * - ``check-xprop``
     - the flop that drives ``qm_cpl_valid`` loads its own output, as if its
       reset were lost (``python3 tests/cases/xprop_lost_reset.py
       build/checks/3_place.v build/checks/cases/xprop_lost_reset.v``, then
       ``make check-xprop XPROP_NETLIST=build/checks/cases/xprop_lost_reset.v
       XPROP_WORK=build/checks/xprop_bad``)
     - ``unknown: qm_cpl_valid = x in core cycle 18`` and ``FAIL
       check-xprop: 596 samples of control outputs unknown``
   * - ``check-slvt``
     - ten scan flops, one ICG and every RVT cell swapped to SLVT
       (``CASE_INPUT=3_place.odb CASE_OUTPUT=build/checks/cases/slvt_swap.odb
       openroad -exit tests/cases/slvt_swap.tcl``, then ``make check-slvt
       SLVT_DB=build/checks/cases/slvt_swap.odb``)
     - ``FAIL check-slvt: SLVT 61.6% of instances, above 32%, 11 sequential
       cells or clock gates not LVT``
   * - ``check-util``
     - the database cut off after 4 MB
       (``tests/cases/util_truncated_db.sh 3_place.odb
       build/checks/cases/util_truncated.odb``, then ``make check-util
       UTIL_DB=build/checks/cases/util_truncated.odb``)
     - ``[ERROR ORD-0054] odb file ... is invalid``, openroad ends with
       status 139, ``FAIL check-util: openroad stopped with status 139``
   * - ``check-skew``
     - the placed database, which has no clock tree (``make check-skew
       SKEW_DB=.../3_place.odb SKEW_SPEF=``)
     - ``FAIL check-skew: insertion on clk_core 59524 ps, above 450 ps,
       insertion on clk_fabric 1432 ps, above 150 ps``

Floorplan check
---------------

``scripts/check_floorplan.tcl`` runs in CI on the globally placed database
and at the end of ``make place`` on the legalized one. It holds the flow
settings and the placed block to the floorplan and scan targets: routing
layers, utilization and outline at the floorplan, macro order, orientation
and flush edges, keep-outs, pin sides, spans and order, and the 16 chains.

Unit regions
------------

``scripts/check_regions.tcl`` takes the columns between the macros from the
placed database, as the plan draws them (section Macro placement): the host
units (``u_host``, ``u_context``) between the context column and ``u_fb0``,
the channel units (engine, page table, refill, AXI bridge) between the frame
buffers, and each half's status entries between its segment macros. A cell of a unit passes when its centre lies in the column,
with 1 um of play. Buffers that timing repair made on a unit's nets carry
the unit's name but stand where the nets run, so they are counted and not
judged.

On the placement of run place2, made before the flow could fence a region
(``make check-regions REGIONS_DB=.../3_place.odb``), it failed with
``FAIL check-regions: 17679 of the 31774 cells of region host stand outside
its column`` and the same for the channel, half A and every entry of half
B. It fails on every placement made so far, fenced ones included (4
entries of half A in run place3), and stands in ``signoff/pending``.

Until commit f081fd7 the script still named the regions of the old
floorplan (the host units west of the context store), so on the new
floorplan it judged the wrong columns. With the new regions, on the
placement of run bkw128 it fails with::

    region host       6431 cells, 4121 outside, x 18.8 to 70.8 um, ...
    region channel   79890 cells, 17431 outside, x 104.0 to 315.3 um, ...
    region half_a     3840 cells, 1558 outside, x 365.3 to 410.2 um, ...
    region half_b     1920 cells, 1734 outside, x 443.7 to 466.1 um, ...

Late kit update
---------------

``make kit-update`` writes the kit of the late kit update (statement of
work, section Late kit update) into ``build/kit`` from the installed ASAP7
files, in about a minute. The first sign-off never reads it. It serves the
ECO, which can take ``build/kit/kit.mk`` for its Liberty lists, don't-use
list (``KIT_DONT_USE``), layer RC and extraction rules.
``scripts/kit_update.py`` writes:

* the SS, FF and TT Liberty files of the three flavours, as the flow reads
  them (15 a corner, compressed where the platform's are), into
  ``lib/slow``, ``lib/fast`` and ``lib/typical``, with the banned cell
  groups cut out and every other byte kept,
* ``banned_cells.txt`` (one cell a line), ``dont_use.txt`` (one line for
  ``DONT_USE_CELLS``) and ``kit.mk``,
* ``replacements.txt``, the replacement of each banned cell for the ECO,
* ``setRC.tcl`` and ``rcx_patterns.rules``, with the wire capacitance
  scaled,
* ``changes.txt``, the lines that the script prints.

The banned cells are found in Liberty. A cell is banned when it is
sequential and SLVT, which means a name ending in ``_ASAP7_75t_SL`` and an
``ff``, ``latch`` or ``clock_gating_integrated_cell`` entry (or an ICG
name). An AOI or OAI cell is banned when its output function uses four or
more input pins and its drive is x1. The drive is the part of the name
between the last ``x`` and ``_ASAP7``, and only ``x1`` itself counts, so
``x1p5``, ``xp5``, ``xp33`` and ``xp67`` are not banned. The kit has its
other and-or-invert gates (``A2O1A1I``, ``O2A1O1I``) in xp drives only. The
script stops when the two corners ban different cells, because that means
a file is missing from one list.

The replacement of a banned cell is chosen from the SS Liberty. Its
candidates are the allowed cells of the same family (the name up to the
drive, such as ``AOI22`` or ``ICG`` with ``DC``) whose pins have the same
names, directions and functions, with the same ``ff``, ``latch``,
``statetable`` and clock-gate entries. The same drive in another flavour is
taken first (LVT, then RVT, for an SLVT cell), then the next stronger drive
and then the next weaker one in the cell's own flavour. Every SLVT
sequential cell gets its LVT twin. AOI and OAI cells have no x1 in any
flavour and no stronger drive, so ``AOI22x1``, ``AOI211x1``, ``AOI221x1``
and ``OAI22x1`` go to ``xp5`` of their own flavour, a weaker cell that the
ECO's setup repair must make up for. The script stops when a banned cell
has no candidate.

In ``setRC.tcl`` the capacitance of every ``set_layer_rc`` line is
multiplied by 1.10 on M1 to M3 and by 1.06 on M4 to M7. Resistance and vias
stay as they are, and the platform's file has no line for M8 or M9. The
``set_wire_rc`` lines are scaled as well, because ``estimate_parasitics
-placement`` takes its wire values from them and not from the layers. Signal
wires get 1.08, the plan's mix of half M1 to M3 and half M4 to M7, and
clock wires get 1.06, the factor of M5 and M6. The flow's ``flow/rc.tcl``
sets the clock wire from M5 in any case.

In ``rcx_patterns.rules`` a row of an ``OVER``, ``UNDER``, ``OVERUNDER`` or
``DIAGUNDER`` table holds spacing, coupling capacitance, fringe capacitance
and resistance. Columns 2 and 3 of every table of ``Metal 1`` to ``Metal 7``
are scaled and written with six significant digits, as in the platform's
file. ``RESOVER`` tables hold resistance only and are not touched. A row
that is not four numbers, or a number outside a table, stops the script.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - checks
     - limit
   * - ``check-kit-netlist``
     - Verilog netlist (``KIT_NETLIST``, ``6_final.v`` by default) and
       ``banned_cells.txt``
     - no instance of a banned cell
     - none
   * - ``check-kit-rc``
     - ``setRC.tcl`` and ``rcx_patterns.rules`` of ``KIT_DIR`` against the
       platform's
     - every capacitance at its layer's factor, every other value and line
       unchanged, and every layer from M1 to M7 present
     - 1e-5 of the factor
   * - ``check-kit-macros``
     - start database (``KIT_MACROS_START``, the first sign-off's
       ``6_final.odb`` by default) and ECO database (``KIT_MACROS_ECO``,
       ``6_final.odb`` of variant ``kit_eco``)
     - every macro of either database is in the other with the same
       master, origin, orientation and placement status
     - none differs

A netlist without a module or without instances, a missing file and a line
that cannot be read fail the first two checks, and a start database without
a macro fails ``check-kit-macros``. After the ECO, ``make eco-signoff`` runs
``check-kit-macros`` and ``check-kit-netlist`` on the ECO's netlist, where
no banned instance may remain. None of the three is part of ``make
checks``, because the first sign-off is built with the full kit and may use
the cells that the update bans.

We ran ``make kit-update`` on the installed platform. Note that the Liberty
copies were read back only by OpenSTA (``read_liberty`` of the 15 files of
each corner, 561 cells of the 606 in the platform's, none of them banned),
and no database of this block has been extracted with the new rules yet.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - banned cells
     - 45: 33 SLVT sequential (9 flops, 8 scan flops, 6 latches, 10 ICGs)
       and 12 AOI and OAI x1 (``AOI211x1``, ``AOI221x1``, ``AOI22x1`` and
       ``OAI22x1`` in each flavour)
   * - Liberty files
     - 30 written, 14 of them with cells removed (AO and OA of each
       flavour and SEQ of SLVT, in each corner)
   * - ``setRC.tcl``
     - M1 to M7 scaled (M2 0.184542 to 0.202996, M5 0.171593 to 0.181889),
       signal wire 0.173323 to 0.187189, clock wire 0.144549 to 0.153222
   * - ``rcx_patterns.rules``
     - M1 to M7 scaled, 2,005 rows of capacitance tables, 1,821 lines
       changed (rows with no capacitance stay as they are)
   * - ``check-kit-rc``
     - ``PASS check-kit-rc: M1 to M3 at x1.10, M4 to M7 at x1.06, signal
       wires x1.08, clock wires x1.06, other layers and every resistance
       unchanged``
   * - ``check-kit-netlist`` on the synthesized netlist of run cand
       (``KIT_NETLIST=.../1_2_yosys.v``)
     - ``FAIL check-kit-netlist: 1350 of 121662 instances are banned
       cells``, all of them AOI and OAI x1 (820 ``OAI22x1_ASAP7_75t_R``,
       261 ``AOI22x1_ASAP7_75t_R``), no SLVT sequential cell

Each check was seen to fail on a bad input and to pass on a good one. The
inputs are in ``tests/cases``, and the unscaled kit is made from
``build/kit``.

.. list-table::
   :header-rows: 1

   * - check
     - input and command
     - result
   * - ``check-kit-netlist``
     - five cells, one of them an SLVT flop (``make check-kit-netlist
       KIT_NETLIST=tests/cases/kit_banned.v``)
     - ``banned: DFFHQNx1_ASAP7_75t_SL u_flop1`` and ``FAIL
       check-kit-netlist: 1 of 5 instances are banned cells:
       DFFHQNx1_ASAP7_75t_SL (1)``
   * - ``check-kit-netlist``
     - the same with the LVT flop (``KIT_NETLIST=tests/cases/kit_allowed.v``)
     - ``PASS check-kit-netlist: none of 5 instances is a banned cell``
   * - ``check-kit-netlist``
     - a kit folder without ``banned_cells.txt``
       (``KIT_DIR=build/kit_cases/missing``)
     - ``FAIL check-kit-netlist: [Errno 2] No such file or directory:
       'build/kit_cases/missing/banned_cells.txt'``
   * - ``check-kit-rc``
     - M5 of ``setRC.tcl`` and every table of ``Metal 2`` set back to the
       platform's values (``python3 tests/cases/kit_unscaled.py build/kit
       build/kit_cases/unscaled``, then ``make check-kit-rc
       KIT_DIR=build/kit_cases/unscaled``)
     - ``setRC M5: capacitance 1.71593E-01, expected 1.81889E-01 (x1.06 of
       1.71593E-01)``, ``rules M2: 213 rows not at x1.10 capacitance and
       unchanged resistance`` and ``FAIL check-kit-rc: 2 faults``
   * - ``check-kit-rc``
     - the rules cut off after 50,000 bytes (``head -c 50000`` into
       ``build/kit_cases/truncated``, with the written ``setRC.tcl``)
     - ``build/kit_cases/truncated/rcx_patterns.rules: 1913 lines against
       4368 in the platform file``
       and ``FAIL check-kit-rc: 1 fault``
   * - ``check-kit-rc``
     - the written kit (``make check-kit-rc``)
     - ``PASS check-kit-rc``
   * - ``check-kit-macros``
     - the floorplan database of the block with its eight macros placed
       (a copy of ``2_2_floorplan_macro.odb`` in
       ``build/kit_cases/macro_start.odb``), one macro moved a row up and
       another mirrored (``tests/cases/kit_macro_move.tcl`` with
       ``CASE_INPUT`` and ``CASE_OUTPUT``, then ``make check-kit-macros
       KIT_MACROS_START=build/kit_cases/macro_start.odb
       KIT_MACROS_ECO=build/kit_cases/macro_moved.odb``)
     - ``macro u_ctx0.u_macro: fakeram_256x64, 18.772 80.016, MY, LOCKED at
       the start, fakeram_256x64, 18.772 80.286, MY, LOCKED after the
       ECO``, the same for the orientation of ``u_ctx1.u_macro``, and
       ``FAIL check-kit-macros: 2 of 8 macros differ between the start and
       the ECO database``
   * - ``check-kit-macros``
     - the floorplan database against itself
     - ``PASS check-kit-macros: 8 macros keep master, origin, orientation
       and status``
   * - ``check-kit-macros``
     - a start database without macros (the ECO trial of run record 26)
     - ``FAIL check-kit-macros: no macro in ...``

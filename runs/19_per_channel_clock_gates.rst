Per-channel clock gates, bench time and the hotspots
====================================================

At the start of this pass the bench took 47.1 s of CPU for its twelve runs
on the idle machine (so_bench_s13a, commit 8d2dfa4), over the 40 s goal.
Each run prints its own CPU time, and every run was slow by about the same
factor, about 1,800 core cycles a second.

Profile
-------

``perf record`` on the bench binary of so_bench_s13a, ``+test=registers``,
grouped by Verilator function:

.. list-table::
   :header-rows: 1

   * - function
     - share of samples
   * - ``_eval_act`` (active region, 39 parts)
     - 37.6%
   * - ``_act_sequent``
     - 18.8%
   * - ``_eval_nba``
     - 16.5%
   * - ``_nba_comb``
     - 13.0%
   * - ``_eval_triggers_vec__act``
     - 7.5%

The active-region parts are lists of guarded copies, one guard for each
gated clock::

    if ((0x0000000100000000ULL & vlSelfRef.__VactTriggered[67U])) {
        vlSelfRef.__Vdly__...__u_engine__DOT__g_channel__BRA__314__KET____DOT__rate_class = ...

The RTL had 1,920 per-channel or per-page clock gates (engine 384, slot
reader 1,152, page table 384) and about 4,800 triggers. Every clock edge
evaluates all of them, so 64% of the time went to the scheduling of gated
clocks, not to the logic.

Trials
------

We moved the per-channel and per-page registers of one or more units from
their gates onto an enable (``always_ff @(posedge clk) if (hit) ...``), with
the same enable expression, and ran the bench (``signoff run --only
lock,design,bench``) and the flow's synthesis. Runs g1 and b are on the
worktree of this pass, and b also went through the tree and the first global
route with 8 threads.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench CPU (s)
     - cells after synthesis
     - first global-route overflow
   * - all gates kept (8d2dfa4, ra561026 for the flow)
     - 47.1
     - 114,197
     - 1,868
   * - engine, slot reader and page table on enables (g1)
     - 13.3
     - 143,945
     - not run
   * - engine and slot reader on enables (b)
     - 13.9
     - 137,437
     - 10,244
   * - slot reader on enables (commit 379614e)
     - 20.5 (20.4 in func_379614e)
     - 125,778
     - 4,445
   * - all three on enables, gates put back by synthesis (kept, commit 4e97cf4)
     - 14.2 (11.2 in func_ig)
     - 112,756
     - 1,496

Without a gate, each flop needs its own hold path. The kit has no enable
flop and its scan flop has only QN, so synthesis builds each bit from an
OA21 and a NAND2 behind the flop, about two cells a bit (engine +12,368
cells for 4,992 bits, slot reader +10,736 for 5,376).

Run b placed and built its tree better than ra561026 (setup +73.4 ps placed
against +51.0, +43.3 ps after the tree against +14.6, hold +3.1 ps against
-7.1; 663 gates split into 4,233 clones against 1,827 into 8,359), but its
first global route overflowed 10,244 times. The congestion report puts
6,145 of its 7,486 markers between x 160 and 200 um, where the engine lies
below ``u_fb0``, against 332 of 1,427 in ra561026. The slot reader's hotspot
(x 320 to 360 um) fell from 821 markers to 381. The larger engine spreads
further past the macro column, and 1,327 of its nets cross the column of
``u_ctx0`` and ``u_ctx1`` against 611 before. Run b was stopped in its
repair at global route.

The page table gates cost nothing measurable in the bench (13.3 s against
13.9 s) and would have cost 6,883 cells as muxes. The engine's gates cost
6.6 s of bench time, but as muxes they grew its hotspot. Commit 379614e
therefore took only the slot reader's 1,152 gates out.

Run gr379614e is ``make cts`` and ``make stage-grt`` of commit 379614e with
8 threads, on this worktree. Against ra561026, the clean build of the RTL
before this pass:

.. list-table::
   :header-rows: 1

   * - figure
     - ra561026 (RTL 4ba4517)
     - gr379614e
   * - cells after synthesis
     - 114,197
     - 125,778
   * - die (52% starting utilization)
     - 484.9 x 124.2 um
     - 491.2 x 125.8 um
   * - setup core / fabric, placed
     - +51.0 / +97.5 ps
     - +51.5 / +93.2 ps
   * - setup core / fabric, after the tree
     - +14.6 / +40.4 ps
     - +12.9 / +46.1 ps
   * - hold after the tree
     - -7.1 ps, 2 endpoints
     - +3.1 ps
   * - clock gates split by the tree stage
     - 1,827 into 8,359 clones
     - 1,052 into 6,994 clones
   * - first global-route overflow
     - 1,868
     - 4,445
   * - congestion markers, engine (x 120 to 200 um) / slot reader (x 280 to 360 um)
     - 504 / 845
     - 1,284 / 1,867
   * - wire length at global route
     - 2,079,922 um
     - 2,140,893 um
   * - setup core / fabric and hold after repair at global route
     - +21.6 / +33.9 ps, -3.0 ps (2)
     - +3.1 / +34.5 ps, -2.4 ps (1)

Timing is as good as before, but the first global route overflows 2.4 times
as often, in both hotspots. Run b, with the same slot reader, had 382
markers in the slot reader's hotspot, so a single run's overflow in one
place moves by a factor of four between placements. The overflow was not
yet relieved, and the routed and signed-off figures of the README still come
from ra561026.

Gates from synthesis
--------------------

The enables stay in the RTL, and synthesis puts the gates back (commit
4e97cf4). Before the coarse synthesis, ``opt_dff -nosdff`` turns the
feedback muxes of the per-channel and per-page registers (cells
``$driver$g_channel*``, ``$driver$g_entry*`` and ``$driver$g_page*``, the
slot reader's half bit excepted) into enables, with the reset kept in the
data path, and ``clockgate -min_net_size 1`` on the engine, slot reader and
page table gives each distinct enable an ICG with its test enable tied low.
Yosys's pass skips a flop with a synchronous reset, which is why the reset
must stay out of the flop at that point, and it ignores a selection of
cells, so it runs on the three modules, where no other register has an
enable yet. The scan swap then joins the 2,176 new test enables to
``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - ra561026 (RTL gates)
     - gr379614e (slot reader enables)
     - gr4e97cf4 (gates from synthesis)
   * - cells after synthesis
     - 114,197
     - 125,778
     - 112,756
   * - ICGs after synthesis
     - 2,338
     - 1,186
     - 2,594
   * - die (52% starting utilization)
     - 484.9 x 124.2 um
     - 491.2 x 125.8 um
     - 483.6 x 123.9 um
   * - setup core / fabric, placed
     - +51.0 / +97.5 ps
     - +51.5 / +93.2 ps
     - +104.0 / +47.1 ps
   * - setup core / fabric, after the tree
     - +14.6 / +40.4 ps
     - +12.9 / +46.1 ps
     - -0.6 (1 endpoint) / +35.1 ps
   * - hold after the tree
     - -7.1 ps, 2 endpoints
     - +3.1 ps
     - -0.4 ps, 1 endpoint
   * - gates split by the tree stage
     - 1,827 into 8,359 clones
     - 1,052 into 6,994 clones
     - 1,792 into 8,464 clones
   * - first global-route overflow
     - 1,868
     - 4,445
     - 1,496
   * - congestion markers, engine (x 120 to 200 um) / slot reader (x 280 to 360 um)
     - 504 / 845
     - 1,284 / 1,867
     - 398 / 563
   * - wire length at global route
     - 2,079,922 um
     - 2,140,893 um
     - 2,041,754 um
   * - setup core / fabric and hold after repair at global route
     - +21.6 / +33.9 ps, -3.0 ps (2)
     - +3.1 / +34.5 ps, -2.4 ps (1)
     - +0.5 / +31.2 ps, +3.3 ps

Run gr4e97cf4 is ``make cts`` and ``make stage-grt`` of commit 4e97cf4
with 8 threads. The page table now has 641 gates instead of 385, because
its progress fields got one gate for each of their three enables where the
RTL had one gate for all three. ``make check-scan`` on a netlist written
from the tree database of gr4e97cf4 passed (16 chains, 30,151 flops, 4,766
shift cycles), so the joined test enables shift.

Not checked
-----------

No routed build and no sign-off run of commit 4e97cf4 exist yet, so its
equivalence proof of the inserted gates, its power and its detailed route
are not known.

# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run gr4e97cf4 (the flow to global
route of commit 4e97cf4; macros hatched, cells coloured by unit: engine
cyan, host interface blue, context purple, page table green, refill olive,
AXI bridge orange, slot reader red). The macros follow the plan. The units
do not keep to their regions: the engine straddles the column of `u_ctx0`,
`u_ctx1` and `u_fb0`, and the slot reader fills the east of the channel
region and half A.

![Routed layout, M4 to M7](doc/kemi_txbm_route.png)

The second picture is the final GDS of run ra561026 (the clean `make
signoff` of commit a561026, RTL of commit 4ba4517, six rounds of detailed
routing, 1,563 router violations left), drawn by `flow/route_picture.py`
with M4 (red), M5 (orange), M6 (purple) and M7 (cyan); M2 and M3 are left
out. Over the macro columns only M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF OPEN).** The RTL changed since the last routed
build, so the figures below come from three sources, each named in the
table:

* the function checks of commit 48acbf6, the present RTL (so_func, run
  record Per-channel limit under full load), and the flow to global route
  of commit 4e97cf4, the RTL before the second copy (gr4e97cf4,
  `runs/19_per_channel_clock_gates.rst`);
* the clean `make signoff` of commit a561026 (RTL 4ba4517), six router
  rounds, 205 minutes to the end of the sign-off run with 12 threads (ra561026
  and its sign-off run so_ra561026, `runs/16_idle_bench_and_release.rst`);
* older runs where a figure has not been measured again.

The RTL changes are:

* A channel may have a second copy in flight once its segment is empty,
  and channels that are sent a word while a copy of theirs is in flight are
  urgent: they are picked, queued and started first (commits c4f552b and
  48acbf6, specification sections Rows held, Urgent copies and Per-channel
  limit). `stalled_channels` now passes at seeds 1 to 20 (6 of 20 before),
  and `limit` and `workload` at 1 to 20. The same commits count two rows for
  a double copy in the depth-1 fetch trigger and hold an abort marker at F3
  behind the slot read like a row copy. `txbm_refill` alone grew from 14,039
  to 20,061 cells.
* `SETUP` now waits until no copy of the channel is in flight (commit
  b727d7a). The pipeline model found that a copy of a stopped chain can
  commit its row after `SETUP` clears the stopped flag (finding M6 of
  `doc/models.rst`), and the bench phase "SETUP across a row copy" of
  `test=registers` returned such a row on the RTL before the fix and passes
  with it (`runs/18_setup_across_copy.rst`).
* Per-channel state of the engine and the slot reader and the fields of
  each page load on an enable in the RTL, and synthesis puts a clock gate
  on each enable (commit 4e97cf4, after the slot reader alone in commit
  379614e). Verilator spent 64% of the bench's time scheduling the 1,920
  per-channel and per-page gated clocks of the RTL, and the twelve runs
  fell from 47.1 s to 11.2 s of CPU. The layout keeps its gated structure,
  and its first global route overflowed 1,496 times against 1,868 before
  (`runs/19_per_channel_clock_gates.rst`).

Verdicts of so_ra561026 (SIGNOFF OPEN, 23 passed; every failing item stands
in `signoff/pending`):

| verdict | checks |
|---|---|
| pass | lock, size, design, placement, grid, structure, bench (16 of 16), coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings, macros, power, ir, parasitics, corners, clocks, goals, sdc, constrained, exceptions |
| open, in `signoff/pending` | routing (1,546 router violations, 338 shorts), drc (6 of 9 rule items, 34 markers), lvs (138 shorts), slack (setup -106.8 ps on 33 endpoints at SS, hold -10.2 ps on 27 at FF), electrical (1,309 slew misses at SS, 16 scan ports without a buffer) |
| N/A | frozen, antenna, rebuilt, levels, faults; record, since this run wrote its 30 figures to `runs/signoff.csv` |

What is left of routing sits in the two hotspots of the first global route,
1,246 router violations in the engine between x 145 and 172 um and 288 in
the slot reader between x 320 and 352 um. The ECO stage, which is meant to
repair slack and slew on the routed design, read sign-off's figures exactly
on the routed database of ra561026, but its detailed route outgrew the
machine's memory in its first round in three attempts. It is not part of
`make route`.

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90 and a561026 (2,826 s). A trial of `.ci/run` on commit
e8d48e8, in a clean clone with an empty `HOME`, passed in 22 minutes, the
function checks taking 10 of them.

In the table, "so_func" is `signoff run --only
lock,design,bench,coverage,mutants` on commit 48acbf6; "gr4e97cf4" is `make cts` and `make
stage-grt` of commit 4e97cf4 with 8 threads; "ra561026" is
the flow run and "so_ra561026" its sign-off run; "bench_record" is
`signoff run --only lock,design,bench --record` on commit 106a792.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | so_func, 48acbf6 |
| underruns in the sustained workload | 0 | 0 (16 pages at the peak) | so_func, 48acbf6 |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, so_func |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items; 12.3 s of RTL simulation (`rtl_simulation_s`) | so_func, 48acbf6 |
| coverage, lines and branches | at least 90% | 99.8% and 99.4% | so_func, 48acbf6 |
| mutants caught | 26 of 30, 14 of 20 in control | missed: 83.3% (25 of 30); 80% in control (16 of 20) | so_func, 48acbf6 |
| cells | about 50,000 | 112,756 after the flow's synthesis (114,197 on RTL 4ba4517), 134,277 placed at the end of ra561026 | gr4e97cf4; so_ra561026 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +104.0 ps placed, -0.6 ps on 1 endpoint after the tree, +0.5 ps at global route (gr4e97cf4); -106.8 ps routed on 33 endpoints (ra561026, no ECO) | gr4e97cf4; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +47.1 ps placed, +35.1 ps after the tree, +31.2 ps at global route; met routed in ra561026 | gr4e97cf4; so_ra561026 |
| hold (FF, 8 ps uncertainty) | 0 ps | -0.4 ps on 1 endpoint after the tree, +3.3 ps at global route (gr4e97cf4); -10.2 ps routed on 27 endpoints, SI pins (ra561026) | gr4e97cf4; so_ra561026 |
| outline | 4:1, 52% starting utilization | die 483.6 x 123.9 um, core 479.5 x 119.6 um (gr4e97cf4); 63.8% at the end of ra561026 (`check-util`) | gr4e97cf4; ra561026 |
| routing overflow and violations | 0 | 1,496 overflows at the first global route (gr4e97cf4, 1,868 in ra561026); 1,563 violations after six router rounds and 1,546 router violations with 338 shorts at sign-off (ra561026) | gr4e97cf4; ra561026, so_ra561026 |
| units in their regions | every unit cell in its column | missed after six fenced placements: 18,932 host and 15,692 channel cells, 1,426 of half A and 2,217 of half B outside (`check-regions` fails) | ra561026 |
| SLVT share of instances, flops LVT | at most 32%, every flop LVT | 11.6% (15,544 of 134,277), every sequential cell and clock gate LVT (`check-slvt` passes) | ra561026 |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 634 ps and 275 ps (`check-skew` fails) | ra561026 |
| port-register skew (sign-off) | 62.5 ps core, 50 ps fabric at SS | 60.9 ps and 49.5 ps | so_ra561026 |
| clock-pin slew | at most 60 ps | 54.8 ps at the worst pin | so_ra561026 |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | so_ra561026 |
| LVS | clean | 138 shorts, VDD to VSS among them | so_ra561026 |
| scan shift through every chain | all chains | 16 chains, 30,151 flops, 4,766 shift cycles (`check-scan` passes; also on the tree netlist of gr4e97cf4) | ra561026; gr4e97cf4 |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset (`check-xprop` passes) | ra561026 |
| sign-off electrical | no miss | 1,309 slew misses at SS (worst 537.5 ps); 16 scan ports without a buffer | so_ra561026 |
| constraints, exceptions, crossings | sign-off | sdc, constrained, exceptions and crossings pass | so_ra561026 |
| power | within the limits | 72.4 mW, passes | so_ra561026 |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | 14.98 mV (2.38%), passes | so_ra561026 |
| final netlist against the RTL | match | passes (final netlist proved equal to the synthesized one; that one against the RTL: 187 of 187 outputs, 30,231 of 30,252 register next states proved and the rest matched in 64 random runs of 20,000 cycles) | so_ra561026 |
| DRC | clean | 6 of 9 rule items fail (34 markers on 128 of 637 windows) | so_ra561026 |
| routing rules | clean | 30 of 34 items fail, 1,546 router violations | so_ra561026 |

### RTL and die outline

The RTL was frozen at commit 4ba4517 and has changed since, each time for
a reason named in its commit message: a failing bench run (commit b727d7a)
and a profile of the bench (commits 379614e and 4e97cf4). A later RTL
change needs the same.

The 52% starting utilization at 4:1 gives, on the RTL of commit 4e97cf4
(floorplan of gr4e97cf4, `IFP-0100` and `IFP-0101`):

| item | width x height (um) | area (um2) |
|---|---|---|
| die | 483.559 x 123.890 | 59,908 |
| core | 479.466 x 119.610 (2 um margin, snapped to rows and sites) | 57,349 |

### Closed

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`), integration notes and the own checks
  (`doc/checks.rst`).
* Reference model and two Murphi models. The pipeline model now covers
  `STOP` and `SETUP` (finding M6), and `make model` passed on three threads
  in 12 minutes, every fault variant failing as expected.
* Full RTL at full size with all eight macros. Second review cases C1 to C5
  are handled: pages are taken when their data lands, `DEEP_LIMIT` and the
  `STOP` command are built, a frame's last data read carries the next record,
  context write-backs no longer block reads, a landing into an empty chain
  copies its own page, and a depth-1 channel's last read holds at least
  three words. `SETUP` waits for copies in flight (finding M6).
* The function checks: bench and coverage pass, and with the mutant check
  all three run in CI. The pipeline model's counterexample M6 has its bench
  phase.
* Bench time: 11.2 s of CPU for the twelve runs, under a third of the goal.
* Clock gates of per-channel and per-page state come from synthesis
  (Yosys `clockgate` in `flow/synth.tcl`), and the scan swap joins their
  test enables to `scan_en`.
* Constraints for `func` and `shift`, with crossing entries for every
  synchronizer and FIFO of the bridge.
* The flow through detailed routing: designed floorplan, scan (16 chains)
  with a buffer tree on `scan_en` and trees of their own for the leaves
  that the clock-gate clones load, a clock tree built from the root nets
  with clock gates split by count and spread and moved to their flops,
  clock drivers kept near their sinks, design-rule repair after the tree, an
  own global-route stage that repairs on the routed estimate, a report of
  the nets across each macro column after placement, and an ECO stage
  (run once, not part of `make route`).
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion and unit
  regions.
* Hand-off targets for GDS, LEF, Liberty per corner (each corner in a
  session of its own, from the functional SDC without `set_driving_cell`),
  netlist, SPEF and SDC of both modes; `make signoff` of ra561026 wrote all
  of them. The views were not read back by another tool.
* One uninterrupted `make signoff` from a clean checkout (rd0d1a9a,
  rac09dac, then ra561026) ran every stage, every sign-off check and every
  own check on the routed design, and each miss stands in `signoff/pending`.

### Open

* No routed build of the present RTL. The flow of commit 4e97cf4 was run to
  global route only (gr4e97cf4), and `make signoff` has not run on it, so
  the equivalence proof of the gates that synthesis inserts is not yet
  seen. Its first global route overflows 1,496 times, in the engine's
  hotspot below `u_fb0` and the slot reader's below the context macros.
* Detailed route of ra561026: six rounds leave 1,563 violations (1,546 at
  sign-off), in 1 h 41 min with 12 threads at up to 47.8 GB, and with them
  the open drc, lvs, slack and electrical items. What fills the hotspots:
  hold buffers on scan inputs and the clock-gate clones
  (`runs/10_hold_buffers_and_hotspots.rst`).
* The ECO stage (`make eco`) buffers the scan ports, repairs slew,
  capacitance, setup and hold on the routed and extracted design and routes
  what it changed. On the routed database of ra561026 its detailed route
  grew past the machine's memory in its first round, three times, the last
  in a process of its own. Its repairs also found 168 slew misses where
  sign-off counts 1,309. It is not part of `make route`.
* Clock insertion is over the plan's budget (`check-skew` on ra561026: 634
  and 275 ps against 450 and 150 ps), and the fabric clock's port-register
  skew (49.5 ps in so_ra561026) is 0.5 ps inside its 50 ps limit.
* The per-channel limit under full load. The second copy and urgent copies
  pass the runs at every seed tried, but the specification's bound on the
  loop of an urgent copy leaves open a frame start that meets an engine
  operation of the same channel or a held plain request, and several
  channels at the limit whose rows become eligible together. The pipeline
  model does not have the second copy, and the flow has not been run on
  the new RTL.
* The mutant check misses its bar by one mutant (so_func: 25 of 30). The
  engine's wake of channels 199 and 262 (mutants 16 and 21) was caught
  before only through the underrun that the second copy removes, and the
  urgent flag set while dropping (23) only reorders copies of a dropping
  channel. The others are of the kinds found before: page decode bits of
  the frame-buffer writer (29, 101), the drain (95), the reader's open bit
  (104), the engine's hold rewrite (30) and a write row of channel 314 (97).
  The run record Per-channel limit under full load gives each one.
* The fabric reset section of the interface does not name the few core
  cycles in which the core side has not yet seen a fabric reset. The RTL
  loses every read decided before it has seen the reset, which the section
  allows for reads decided before the reset.
* The configuration lists no project fault, so the faults check is N/A.
* Link records cost a host round trip on channels deeper than 1. The
  interface allows such a channel at the per-channel limit to run dry for at
  most 820 cycles a link record between two frames, and `test=limit` checks
  each idle result against that bound.
* Floorplan: the engine and the slot reader straddle the macro columns, and
  the units do not keep to their regions (`check-regions` fails). Six
  fenced placements diverged or ended 17 to 97% longer than the free one,
  because fences lengthen the nets between units, so this target is listed
  as missed with its best figure in `signoff/pending`.
* The design is about 2.3 times the statement of work's 50,000 cells at the
  smallest allowed CHANNELS; the locked planned size of 100,000 misstates
  the statement of work and is listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3, and for `make model` the Debian package `rumur`
with gcc.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the whole `signoff run`, the bump check, the own checks and the hand-off views (205 minutes to the end of the sign-off run with 12 threads and six router rounds in ra561026, when nothing else runs beside the router); `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; `make stage-NAME` redoes one stage of the stock flow on the databases in place |
| `make checks`, `make check-scan` and the other `check-*` | the own checks (`doc/checks.rst`) |
| `make eco` | the ECO stage on the routed database (run once on ra561026, where its route outgrew the memory; not part of `make route`) |
| `make handoff` | the hand-off views into `build/handoff` |
| `make model` | the reference model's checks and both Murphi models (outside CI, about 12 minutes on three threads) |
| `make lint` | Verilator lint of the RTL |

`build/` holds every generated file; the repository holds none.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and scripts on OpenROAD-flow-scripts |
| `scripts/` | the own checks, the floorplan check, hand-off and bump scripts |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending list |
| `doc/` | specification, interface, review table, integration notes, own checks |
| `runs/` | run table and run records |

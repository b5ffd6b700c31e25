# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run v4 (RTL of commit 4ba4517,
flow of commit ab80a94, no fences; macros hatched, cells coloured by unit:
engine cyan, host interface blue, context purple, page table green, refill
olive, AXI bridge orange, slot reader red). The macros follow the plan. The
units do not keep to their regions: the page table sits in the host region,
the engine spreads past `u_fb0` into the channel region, the slot reader
fills the east of the channel region and half A, and half B stays empty.

![Routed layout, M4 to M7](doc/kemi_txbm_route.png)

The second picture is the final GDS of run ra561026 (the clean `make
signoff` of commit a561026, six rounds of detailed routing, 1,563 router
violations left), drawn by `flow/route_picture.py` with M4 (red), M5
(orange), M6 (purple) and M7 (cyan); M2 and M3 are left out. Over the macro
columns only M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF OPEN).** Three uninterrupted `make signoff` runs,
each from a clean checkout with an empty `build/`, built the frozen RTL
(commit 4ba4517) to GDS with no ECO, and ran the whole sign-off, the bump
check, the own checks and the hand-off views with no step by hand. The
figures below come from the last one unless the table says otherwise:

* rd0d1a9a, commit d0d1a9a, one router round (`runs/12_clean_make_signoff.rst`);
* rac09dac, commit ac09dac, one router round (`runs/13_clean_make_signoff_recorded.rst`);
* ra561026, commit a561026, six router rounds, 205 minutes to the end of
  the sign-off run with 12 threads, with `SIGNOFF_ARGS=--record`
  (`runs/16_idle_bench_and_release.rst`).

Verdicts of its sign-off run so_ra561026 (SIGNOFF OPEN, 23 passed; every
failing item stands in `signoff/pending`):

| verdict | checks |
|---|---|
| pass | lock, size, design, placement, grid, structure, bench (16 of 16), coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings, macros, power, ir, parasitics, corners, clocks, goals, sdc, constrained, exceptions |
| open, in `signoff/pending` | routing (1,546 router violations, 338 shorts), drc (6 of 9 rule items, 34 markers), lvs (138 shorts), slack (setup -106.8 ps on 33 endpoints at SS, hold -10.2 ps on 27 at FF), electrical (1,309 slew misses at SS, 16 scan ports without a buffer) |
| N/A | frozen, antenna, rebuilt, levels, faults; record, since this run wrote its 30 figures to `runs/signoff.csv` |

Six router rounds took the layout from 85,776 router violations and 4,126
LVS shorts (so_rac09dac, one round) to 1,546 and 138. What is left sits in
the two hotspots of the first global route, 1,246 violations in the engine
between x 145 and 172 um and 288 in the slot reader between x 320 and
352 um. The routed nets cost setup about 128 ps against the global-route
estimate, where the same build met setup (+21.6 ps) and missed hold by
3.0 ps on 2 endpoints. The ECO stage, which is meant to repair slack and
slew on the routed design, ran for the first time on the routed database
of ra561026. Its extraction read the figures of sign-off exactly, but its
detailed route outgrew the machine's memory in its first round in three
attempts, the last in a process of its own. It is still not part of
`make route`.

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a (2,892 s), 1845f90 and a561026 (2,826 s). Since then the RTL,
constraints and flow up to placement have not changed. The bench has gained
the page-97 phase and the link-record rule, and `make signoff-function`
passed on commit 4445b7d in a clean clone (bench 16 of 16, 99.8% and 99.3%
coverage, mutants 29 of 30 and 17 of 20).

In the table, "rac09dac" is the flow run and "so_rac09dac" its sign-off run;
"func_r4" is `signoff run --only lock,design,bench,coverage,mutants` on
commit 61a34db; "func_final" is the same on the shorter bench of commit
653d84d, and "func_359bb46" on commit 359bb46; "bench_idle" is
`signoff run --only lock,design,bench` on commit a561026 with nothing else
running; "bench_record" is `signoff run --only lock,design,bench --record`
on commit 106a792; "v4" is the flow run of RTL 4ba4517 with the flow of
commit ab80a94.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | bench run `test=workload` in bench_record, 106a792 |
| underruns in the sustained workload | 0 | 0 (22 pages at the peak) | bench_record, 106a792 |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, func_r4, 61a34db |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items at the bench's seed; the twelve runs took 37.0 s of CPU together (`rtl_simulation_s`) on the idle machine at the start of the session, but the same bench took 41.1 and 43.8 s when repeated three hours later with nothing else running, and commit 4445b7d 42.9 s beside it, so the goal is not met reliably | bench_idle, a561026; bench_a561026_b and bench_idle5, 4445b7d |
| coverage, lines and branches | at least 90% | 99.8% and 99.3% | func_359bb46, 359bb46 |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), 85% in control (17 of 20) | func_359bb46, 359bb46 |
| cells | about 50,000 | 114,197 after the flow's synthesis, 134,277 placed at the end | so_ra561026 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +14.6 ps after the tree, +21.6 ps at global route, -106.8 ps routed (33 endpoints, six router rounds, no ECO) | ra561026, so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +40.4 ps after the tree, +33.9 ps at global route, met routed | ra561026, so_ra561026 |
| hold (FF, 8 ps uncertainty) | 0 ps | -7.1 ps on 2 endpoints after the tree, -3.0 ps on 2 at global route, -10.2 ps routed (27 endpoints, SI pins) | ra561026, so_ra561026 |
| outline | 4:1, 52% starting utilization | core 480.8 x 119.9 um, die 484.9 x 124.2 um; 63.8% at the end (`check-util`) | so_ra561026, ra561026 |
| routing overflow and violations | 0 | 1,868 overflows at the first global route; 1,563 violations after six router rounds, 1,546 router violations and 338 shorts at sign-off | ra561026, so_ra561026 |
| units in their regions | every unit cell in its column | missed after six fenced placements: 18,932 host and 15,692 channel cells, 1,426 of half A and 2,217 of half B outside (`check-regions` fails) | ra561026 |
| SLVT share of instances, flops LVT | at most 32%, every flop LVT | 11.6% (15,544 of 134,277), every sequential cell and clock gate LVT (`check-slvt` passes) | ra561026 |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 634 ps and 275 ps (`check-skew` fails) | ra561026 |
| port-register skew (sign-off) | 62.5 ps core, 50 ps fabric at SS | 60.9 ps and 49.5 ps | so_ra561026 |
| clock-pin slew | at most 60 ps | 54.8 ps at the worst pin | so_ra561026 |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | so_ra561026 |
| LVS | clean | 138 shorts, VDD to VSS among them | so_ra561026 |
| scan shift through every chain | all chains | 16 chains, 30,151 flops, 4,766 shift cycles (`check-scan` passes) | ra561026 |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset (`check-xprop` passes) | ra561026 |
| sign-off electrical | no miss | 1,309 slew misses at SS (worst 537.5 ps); 16 scan ports without a buffer | so_ra561026 |
| constraints, exceptions, crossings | sign-off | sdc, constrained, exceptions and crossings pass | so_ra561026 |
| power | within the limits | 72.4 mW, passes | so_ra561026 |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | 14.98 mV (2.38%), passes | so_ra561026 |
| final netlist against the RTL | match | passes (final netlist proved equal to the synthesized one; that one against the RTL: 187 of 187 outputs, 30,231 of 30,252 register next states proved and the rest matched in 64 random runs of 20,000 cycles) | so_ra561026 |
| DRC | clean | 6 of 9 rule items fail (34 markers on 128 of 637 windows) | so_ra561026 |
| routing rules | clean | 30 of 34 items fail, 1,546 router violations | so_ra561026 |

### RTL freeze and die outline

The RTL is frozen at commit 4ba4517; `rtl/` has not changed since. A later
RTL change needs a reason from a report, a review or a failing test, named
in its commit message.

The 52% starting utilization at 4:1 gives, on the frozen RTL (floorplan of
run v4, `IFP-0100` and `IFP-0101`):

| item | width x height (um) | area (um2) |
|---|---|---|
| die | 484.875 x 124.219 | 60,231 |
| core | 480.816 x 119.880 (2 um margin, snapped to rows and sites) | 57,640 |

### Closed

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`), integration notes and the own checks
  (`doc/checks.rst`).
* Reference model and two Murphi models.
* Full RTL at full size with all eight macros, frozen. Second review cases
  C1 to C5 are handled: pages are taken when their data lands, `DEEP_LIMIT`
  and the `STOP` command are built, a frame's last data read carries the
  next record, context write-backs no longer block reads, a landing into an
  empty chain copies its own page, and a depth-1 channel's last read holds
  at least three words.
* The function checks: bench, coverage and mutants pass, and all three run
  in CI.
* Constraints for `func` and `shift`, with crossing entries for every
  synchronizer and FIFO of the bridge.
* The flow through detailed routing: designed floorplan, scan (16 chains)
  with a buffer tree on `scan_en` and trees of their own for the leaves
  that the clock-gate clones load, a clock tree built from the root nets
  with clock gates split by count and spread and moved to their flops,
  clock drivers kept near their sinks, design-rule repair after the tree, an
  own global-route stage that repairs on the routed estimate, a report of
  the nets across each macro column after placement, and an ECO stage
  (written, not yet run, and not part of `make route`).
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion and unit
  regions.
* Hand-off targets for GDS, LEF, Liberty per corner (each corner in a
  session of its own, from the functional SDC without `set_driving_cell`),
  netlist, SPEF and SDC of both modes; `make signoff` of ra561026 wrote all
  of them. The views were not read back by another tool.
* One uninterrupted `make signoff` from a clean checkout (rd0d1a9a, rac09dac, then ra561026) ran
  every stage, every sign-off check and every own check on the routed
  design, and each miss stands in `signoff/pending`.

### Open

* Detailed route: six rounds leave 1,563 violations (1,546 at sign-off), in
  1 h 41 min with 12 threads at up to 47.8 GB and some swap (ra561026), and
  with them the open drc, lvs, slack and electrical items. The first global
  route overflows 1,868 times, nearly all on the horizontal layers, in two
  hotspots below the macros: the engine (x 120 to 220 um) and the slot
  reader (x 300 to 360 um). What fills them: hold buffers on scan inputs
  (13,749 of 14,249 hold buffers of trial v5c drove SI pins) and the
  clock-gate clones (10,697 gates, 11,388 clock nets for 30,151 flops, 12%
  of the cell area) (`runs/10_hold_buffers_and_hotspots.rst`). Fewer
  clock-gate clones (v6b) broke the clock-pin slew, and a global placement
  padding (p1) pushed cells east of the segment macros; neither was kept.
* The ECO stage (`make eco`) buffers the scan ports, repairs slew,
  capacitance, setup and hold on the routed and extracted design and routes
  what it changed. On the routed database of ra561026 it read sign-off's
  slack exactly and made its repairs, but its detailed route, which runs in
  the same process as the timing graph and both corners' parasitics, grew
  past the machine's memory in its first round, twice. In a process of its
  own (commit 4445b7d) it started smaller but still held 46 GB at 20% of
  its first round, more than the full route at that point, and was
  stopped. Its repairs also found 168 slew misses where sign-off counts 1,309.
  It is not part of `make route`.
* Clock insertion is over the plan's budget (`check-skew` on ra561026: 634
  and 275 ps against 450 and 150 ps), and the fabric clock's port-register
  skew (49.5 ps in so_ra561026) is 0.5 ps inside its 50 ps limit.
* `stalled_channels` fails at seeds 2, 3 and 5 (the bench's seed 1 passes).
  Under full load the refill's loop for one channel grows to 17 to 22
  cycles, past the 16 that the per-channel limit of one slot in four needs,
  so a channel at that limit underruns on rows that have landed
  (`runs/17_refill_under_load.rst`). This is a limit of the block's design.
  A fix with a second copy in flight per channel and a priority for
  channels that ran dry passes seeds 1 to 5 on branch `refill-second-copy`,
  but it is not merged: its mutant check misses the bar (24 of 30), the
  pipeline model does not yet allow the second copy, and the flow has not
  been run past the clock tree on it. Mutants 16, 22, 29 and 109 of the
  present draw are caught only through this underrun.
* `SETUP` is accepted once the engine's page count reaches zero, while a
  row of the old chain may still be in the refill's copy stages, so that row
  can be committed into the restarted channel. It was found by reading the
  RTL, and a pipeline model extended for the refill fix (branch
  `refill-model`) then gave a 16-cycle counterexample, which also fails with
  the merged one-copy rule. No bench run shows it yet, and only the
  unmerged branch fixes it.
* Bench time: the twelve runs took 37.0 s of CPU on an idle machine once,
  and 41 to 44 s when the same bench was repeated later on the same machine
  with nothing beside it (`runs/16_idle_bench_and_release.rst`). The
  margin under the 40 s goal is smaller than the machine's own spread.
* LVT flops: the repair on the routed estimate at global route swapped two
  scan flops to RVT in rac09dac; the guard of commit ac09dac put them back,
  and `check-slvt` passes. Why that repair ignores the barred cells is not
  known.
* The configuration lists no project fault, so the faults check is N/A.
* Surviving mutants (func_359bb46): 28 in the whole draw, and 94, 99 and
  103 in the control draw. None of them changes anything that the ports
  can show (`runs/14_bench_time_and_survivors.rst`). Mutant 100 is caught
  since the page-97 phase of `test=fabric_reset`.
* Link records cost a host round trip on channels deeper than 1. The
  interface now allows such a channel at the per-channel limit to run dry
  for at most 820 cycles a link record between two frames, and `test=limit`
  checks each idle result against that bound; it passes at seeds 1 to 9.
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
| `make eco` | the ECO stage on the routed database (not yet run, and not part of `make route`) |
| `make handoff` | the hand-off views into `build/handoff` |
| `make model` | the reference model's checks and both Murphi models (outside CI, about 15 minutes) |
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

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

The second picture is the final GDS of run rd0d1a9a (the clean `make
signoff` of commit d0d1a9a, one round of detailed routing, 115,557 router
violations left), drawn by `flow/route_picture.py` with M4 (red), M5
(orange), M6 (purple) and M7 (cyan); M2, M3 and the M8 and M9 grid are left
out. Over the macro columns only M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF FAIL).** One uninterrupted `make signoff` from
a clean checkout of commit d0d1a9a (run rd0d1a9a, 330 minutes, 12 threads,
`runs/12_clean_make_signoff.rst`) built the frozen RTL (commit 4ba4517) to
GDS with one round of detailed routing and no ECO, and ran the whole
sign-off (run so_rd0d1a9a), the bump check, the own checks and the hand-off
views, with no step by hand. The verdict is SIGNOFF FAIL with 22 checks
passed:

| verdict | checks |
|---|---|
| pass | lock, size, design, placement, grid, structure, bench (16 of 16), coverage, mutants, gatesim (24 of 24), equiv, rtl, crossings, macros, power, ir, parasitics, corners, goals, sdc, constrained, exceptions |
| fail | clocks: only its pending row failed, since nothing under it failed any more (the row is now removed); record: 25 of the run's figures are not in `runs/signoff.csv`, which holds five figures of run v4c (pending) |
| open, in `signoff/pending` | routing (90,482 router violations), drc (22 of 25 rule items), lvs (4,422 shorts), slack (setup -77.8 ps on 13 endpoints at SS, hold -4.2 ps on 2 at FF), electrical (1,220 slew misses at SS, 16 scan ports without a buffer) |
| N/A | frozen, antenna, rebuilt, levels, faults |

Every open item follows from the detailed route: one round of the router
(about 90 minutes at 47 GB here) leaves the congested engine and slot-reader
areas unfinished, and the long detours cost about 108 ps of setup against the
global-route estimate, where the same build met setup (+30.3 ps) and hold
(+5.4 ps). The ECO stage is written and has not run.

After d0d1a9a the flow changed twice, and neither change has been routed:

* commit 3e6e007 repairs hold to 4 ps on the scan inputs and 10 ps elsewhere
  (trial v6a on the placed database of v4: hold buffers 15,912 to 9,425 at
  global route, cell area -2.7%, first-route overflow 2,128 to 1,868, setup
  +21.6 / +33.9 ps, hold -3.0 ps on 2 endpoints;
  `runs/10_hold_buffers_and_hotspots.rst`);
* commit ac09dac puts any sequential cell of another flavour back on its LVT
  twin after each repair, for the one RVT scan flop that failed
  `check-slvt` in rd0d1a9a.

CI (`.ci/run`, which calls `make ci`) passed on the landing of commit
d0d1a9a (2,892 s). Since then the RTL, testbench and constraints have not
changed; `make early` (the flow through global placement with its checks and
`signoff run --early`) passed on commit 3e6e007 in a clean clone.

Figures below come from the runs named in the last column: "rd0d1a9a" is the
clean `make signoff` of commit d0d1a9a and "so_rd0d1a9a" its sign-off run,
"func_r4" is `signoff run --only lock,design,bench,coverage,mutants` on
commit 61a34db, "v4" is the flow run of RTL 4ba4517 with the flow of commit
ab80a94 and "v4c" its earlier detailed route (`runs/08_first_detailed_route.rst`),
and v6a the trial of commit 3e6e007.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (10,000 words in 20,000 cycles, no idle result) | bench run `test=workload`, func_r4, 61a34db; goals pass in so_rd0d1a9a |
| underruns in the sustained workload | 0 | 0 (22 pages at the peak) | bench run `test=workload`, func_r4, 61a34db; goals pass in so_rd0d1a9a |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, func_r4, 61a34db |
| bench runs on RTL | all pass | 16 of 16 items | so_rd0d1a9a, d0d1a9a |
| coverage, lines and branches | at least 90% | passing (3 of 3 items) | func_r4, 61a34db; passes in so_rd0d1a9a |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | func_r4, 61a34db; passes in so_rd0d1a9a |
| cells | about 50,000 | 114,197 after the flow's synthesis, 140,754 placed at the end | rd0d1a9a |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +10.8 ps after the tree, +30.3 ps at global route, -77.8 ps routed (13 endpoints, one router round, no ECO) | rd0d1a9a, so_rd0d1a9a |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +40.4 ps after the tree, +33.8 ps at global route, met routed | rd0d1a9a, so_rd0d1a9a |
| hold (FF, 8 ps uncertainty) | 0 ps | -70.7 ps on 118 endpoints after the tree, +5.4 ps at global route, -4.2 ps routed (2 SI pins) | rd0d1a9a, so_rd0d1a9a |
| outline | 4:1, 52% starting utilization | core 480.8 x 119.9 um, die 484.9 x 124.2 um; 64.9% at the end | v4; `check-util` on rd0d1a9a |
| routing overflow and violations | 0 | 2,128 overflows at the first global route, 115,557 violations after one router round; 1,868 first-route overflows with commit 3e6e007 | rd0d1a9a; v6a |
| units in their regions | every unit cell in its column | 18,932 host and 15,692 channel cells, 1,426 of half A and 2,217 of half B outside (`check-regions` fails) | rd0d1a9a |
| SLVT share of instances | at most 32% | 11.0% (15,550 of 140,754); one RVT scan flop fails `check-slvt` | rd0d1a9a |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 636 ps and 264 ps (`check-skew` fails) | rd0d1a9a |
| port-register skew (sign-off) | 62.5 ps core, 50 ps fabric at SS | 58.9 ps | so_rd0d1a9a |
| clock-pin slew | at most 60 ps | 52.8 ps at the worst pin | so_rd0d1a9a |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | so_rd0d1a9a |
| LVS | clean | 4,422 shorts, VDD to VSS among them | so_rd0d1a9a |
| scan shift through every chain | all chains | 16 chains, 30,151 flops, 4,766 shift cycles (`check-scan` passes) | rd0d1a9a |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset (`check-xprop` passes) | v4c; passes on rd0d1a9a |
| sign-off electrical | no miss | 1,220 slew misses at SS (worst 424 ps); 16 scan ports without a buffer | so_rd0d1a9a |
| constraints, exceptions, crossings | sign-off | sdc, constrained, exceptions and crossings pass | so_rd0d1a9a |
| power | within the limits | 72.5 mW, passes | so_rd0d1a9a |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | 14.97 mV (2.38%), passes | so_rd0d1a9a |
| final netlist against the RTL | match | passes | so_rd0d1a9a |
| DRC | clean | 22 of 25 rule items fail (3,325 violations) | so_rd0d1a9a |
| routing rules | clean | 90,482 router violations, 16,488 shorts, 29,334 M2 end-of-line keep-outs | so_rd0d1a9a |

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
  netlist, SPEF and SDC of both modes; `make signoff` of rd0d1a9a wrote all
  of them. The views were not read back by another tool.
* One uninterrupted `make signoff` from a clean checkout (rd0d1a9a) ran
  every stage, every sign-off check and every own check on the routed
  design, and each miss stands in `signoff/pending`.

### Open

* Detailed route: 115,557 violations after the router's first round in
  rd0d1a9a, and with them the open drc, lvs, slack and electrical items. The
  router needs about 47 GB with 12 threads and a round takes 60 to 90
  minutes here, so the flow stops it after one round
  (`DETAILED_ROUTE_END_ITERATION`). The first global route overflows 2,128
  times, nearly all on the horizontal layers, in two hotspots below the
  macros: the engine (x 120 to 220 um) and the slot reader (x 300 to 360 um).
  What fills them: hold buffers on scan inputs (13,749 of 14,249 hold buffers
  of trial v5c drove SI pins) and the clock-gate clones (10,697 gates,
  11,388 clock nets for 30,151 flops, 12% of the cell area)
  (`runs/10_hold_buffers_and_hotspots.rst`). Commit 3e6e007 takes the
  overflow to 1,868 at global route (trial v6a) and has not been routed.
  Fewer clock-gate clones (v6b) broke the clock-pin slew, and a global
  placement padding (p1) pushed cells east of the segment macros; neither
  was kept.
* The ECO stage is written and has never run.
* Clock insertion is over the plan's budget (`check-skew` on rd0d1a9a: 636
  and 264 ps against 450 and 150 ps).
* One RVT scan flop on rd0d1a9a (`check-slvt` fails); commit ac09dac puts
  such cells back on LVT, not yet measured on a routed build.
* `runs/signoff.csv` holds only five figures of v4c (record fails); it needs a
  full sign-off run with `--record` on a routed build (`make signoff
  SIGNOFF_ARGS=--record`), which CI cannot do.
* The bench runs take about 74 s of simulation (so_clean) against the 40 s that keeps
  gate-level runs and mutants short. A study (`runs/11_bench_time.rst`)
  found 94% of the time in the RTL model and about 54,000 cycles that the
  plan's windows fix (about 30 s); 40 s needs shorter plan windows. A
  bench change that cut 5.2% of the cycles was not landed, since the mutants
  were not run again with it.
* Bench defect: `test=registers` fails at `+seed=3` on the unchanged bench.
  Its loop over "unlisted" packet types includes type 5, `STOP`, sent to a
  random channel (190), so the bench's expectation is wrong, not the
  design. The bench's own seed passes; the fix (leave type 5 out of the
  loop) is not made yet.
* The configuration lists no project fault, so the faults check is N/A.
* Surviving mutants 16, 22 and 29 change one channel's wake or hold update
  in the engine, and 28 marks page 21 lost when another page takes an error
  beat; no check at the ports was found for them. The bar is met.
* Link records still cost a host round trip on channels deeper than 1
  (`test=limit` gives idle results at some seeds other than the bench's).
* Floorplan: the engine and the slot reader straddle the macro columns, and
  the units do not keep to their regions (`check-regions` fails); fences
  lengthened the wirelength or made global placement diverge in every try.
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
| `make signoff` | every stage to GDS, the whole `signoff run`, the bump check, the own checks and the hand-off views (about 5.5 hours with 12 threads); `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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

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

The second picture is the final GDS of run v4c (two rounds of detailed
routing, 31,645 violations left), drawn by `flow/route_picture.py` with M4
(red), M5 (orange), M6 (purple) and M7 (cyan); M2, M3 and the M8 and M9
grid are left out. Over the macro columns only M6 runs east to west, and it
is full there.

## Status

**Not signed off (SIGNOFF FAIL).** The function checks pass in full:
bench, coverage and mutants (26 of 30, 15 of 20 in control logic) on
commit 61a34db. The frozen RTL (commit 4ba4517) has a detailed route two
rounds long (run v4c, 31,645 router violations left, no ECO) and a GDS,
and every sign-off check has now run on that layout, in two runs: so_full
(stopped with a session after most checks) and so_rest (the checks so_full
had not ended).

A build from a clean checkout of commit 91396cc (run r91396cc: `make
signoff`, the detailed router stopped after its first round) reproduced
v4 exactly up to the global route and left 108,315 router violations. Its
finish stage stopped on a copy step that `make route` lacked (added in
commit cffdcf4); the clone's own stage targets took the routed database on,
and the rest of the recipe of `make signoff` ran by hand. Its sign-off run
(so_clean) ended SIGNOFF FAIL: 22 checks passed, clocks and record
failed (the record file came after that commit), and routing, drc, lvs,
slack and electrical are open on the pending list. So every check of `make signoff` has run on
a layout built from a clean checkout, but not yet in one uninterrupted
`make signoff`.

Verdicts on the layout of v4c:

| verdict | checks |
|---|---|
| pass | lock, size, design, placement, grid, bench, equiv, crossings, macros, gatesim (24 of 24), power, parasitics, corners, rtl, ir, sdc, constrained, exceptions; structure since the unused AXI and doorbell bits are listed |
| fail, all but clocks now listed in `signoff/pending` | slack (setup -148.2 ps at SS, hold -101.8 ps at FF), electrical (14,265 slew and 94 capacitance misses), lvs (1,180 shorts), drc (14 of 17 rule items), routing (36 of 40 rule items, the router's violations), clocks (11 clock pins over 60 ps at TT) |
| N/A | antenna (the kit has no antenna rules), faults (no project fault listed), record (so_rest wrote `runs/signoff.csv`) |
| not judged | goals: so_rest ran without the bench, which gives its figures; func_r4 measured them within their bounds |

The misses stand in `signoff/pending` with their causes. The shift-mode
reset path of so_full (-657 ps) is gone: the shift mode now holds the resets
inactive, as the tester does while the chains shift (commit 91396cc), and
shift-mode setup is +658 ps at SS in so_clean.

The tree and global-route stages were changed after v4c (commits ee61978,
129322e, 7ddcf88 and 9f00e6e): scan-enable trees for the clock-gate clones,
design-rule repair after the tree (constant test nets included), clock
drivers and gates moved back to their sinks, and repair on the routed
estimate at global route. Judged at global route on
the placed database of v4 (trial v5b), core setup is +30.2 ps, hold -7.8 ps on
2 endpoints and 4 pins miss the slew limit (against -46.0 ps, -96.6 ps and
495 pins for v4), but the overflow grew from 1,350 to 1,907. These stages
have not been through the detailed router yet (`runs/09_clean_build.rst`).

CI (`.ci/run`, which calls `make ci`) passed on the landing of commit
5cced52 (3,428 s). Since then only the shift mode's constraints changed of
what CI runs; the CI's checks of the shift mode on the placed database of
v4 (`flow/ci.tcl` and `signoff run --early`) pass with them.

Figures below come from the runs named in the last column; "func_r4" is
`signoff run --only lock,design,bench,coverage,mutants` on commit 61a34db,
"v4" is the flow run of RTL 4ba4517 with the flow of commit ab80a94, "v4c"
is its detailed route (`runs/08_first_detailed_route.rst`), so_full and
so_rest are the sign-off runs on v4c, and v5b the trial of the new tree and
global-route stages (`runs/09_clean_build.rst`).

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (10,000 words in 20,000 cycles, no idle result) | bench run `test=workload`, func_r4, 61a34db |
| underruns in the sustained workload | 0 | 0 (22 pages at the peak) | bench run `test=workload`, func_r4, 61a34db |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, func_r4, 61a34db |
| bench runs on RTL | all pass | 16 of 16 items | func_r4, 61a34db |
| coverage, lines and branches | at least 90% | passing (3 of 3 items) | func_r4, 61a34db |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | func_r4, 61a34db |
| cells | about 50,000 | 114,205 after the flow's synthesis, 143,450 after the tree and hold repair | v4 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +51.0 ps placed, +31.7 ps after the tree, -46.0 ps at global route, -148.2 ps routed (106 endpoints, no ECO); +30.2 ps at global route with the new stages | v4, v4c, so_full; v5b |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +97.5 ps placed, +40.4 ps after the tree, +15.1 ps at global route, +26.0 ps routed; +33.8 ps at global route with the new stages | v4, v4c; v5b |
| hold (FF, 8 ps uncertainty) | 0 ps | -122.2 ps on 187 core endpoints after the tree, -96.6 ps on 162 at global route, -101.8 ps routed; -7.8 ps on 2 at global route with the new stages | v4, v4c, so_full; v5b |
| outline | 4:1, 52% starting utilization | core 480.8 x 119.9 um, die 484.9 x 124.2 um; 64% after the tree and repair | v4 |
| routing overflow and violations | 0 | 1,350 overflows at global route; 31,645 violations after two rounds of detailed routing; 1,907 overflows with the new stages | v4, v4c; v5b |
| units in their regions | every unit cell in its column | 18,932 host and 15,692 channel cells, 1,426 of half A and 2,217 of half B outside (`check-regions` fails) | v4c |
| SLVT share of instances | at most 32% | 11.4% (15,656 of 137,687) | `make check-slvt` on v4c |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 697 ps and 256 ps (`check-skew` fails); port-register spreads 35 and 42 ps | `make check-skew` on v4c |
| port-register spread (sign-off) | 62.5 ps core, 50 ps fabric at SS | 58.5 ps and 47.0 ps | so_rest on v4c |
| clock-pin slew at TT | at most 60 ps | 108 ps, 11 of 30,155 pins over | so_rest on v4c |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | so_full on v4c |
| LVS | clean | 1,180 shorts | so_full on v4c |
| scan shift through every chain | all chains | 16 chains, 30,151 flops, 4,766 shift cycles (`check-scan` passes) | v4c |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset (`check-xprop` passes) | v4c |
| sign-off timing, electrical | no miss | slack fails in func; 14,265 slew and 94 capacitance misses; 4 slew misses at global route with the new stages | so_full on v4c; v5b |
| constraints, exceptions, crossings | sign-off | sdc, constrained, exceptions and crossings pass | so_full, so_rest on v4c |
| power | within the limits | passes | so_full on v4c |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | passes | so_full on v4c |
| final netlist against the RTL | match | passes (21 of 92,039 compare points by 20,000 random cycles) | so_full on v4c |
| DRC | clean | 14 of 17 rule items fail (128 of 637 windows run) | so_full on v4c |
| routing rules | clean | 36 of 40 rule items fail (8,331 M2 end-of-line keep-outs among them) | so_rest on v4c |
| sign-off run of the clean build | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; clocks and record fail; routing (85,775 router violations after one round), drc, lvs (4,130 shorts), slack (setup -148.1 ps, hold -102.3 ps) and electrical (14,366 slew misses) open | so_clean, r91396cc |
| power, static drop (clean build) | within the limits, 3% a rail | 72.1 mW; 14.9 mV (2.37%) | so_clean, r91396cc |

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
  netlist, SPEF and SDC of both modes; `make handoff` wrote all of them from
  v4c in 20 minutes. The views were not read back by another tool.
* Every sign-off check has run on the routed design of v4c (so_full and
  so_rest), and each miss stands in `signoff/pending`.

### Open

* Detailed route: 31,645 violations after two rounds (108,315 after the
  first), half of them on M2 next to cell pins. The router needs about 47 GB
  with 12 threads and ran partly in swap; a round takes 60 to 90 minutes
  here, so the flow stops the router after its first round
  (`DETAILED_ROUTE_END_ITERATION`, two rounds on make's command line for
  v4c). The overflow at global route grows with every repair (1,350 in v4,
  1,907 in v5b), nearly all on the horizontal layers M2, M4 and M6, while
  M7 stays under 10% used: the 4:1 outline sends most long wires east to
  west.
* The new tree and global-route stages (v5b) have not been routed; their
  figures hold at global route only. The `scan_en` port drove the top of its
  tree across the core (500 ps of slew, 4 pins at global route of v5b); the
  tree stage now repairs the constant test nets too (trial v5d, 14 pins over
  a limit after the tree against 86), which has not been through the global
  route.
* Clock tree: hold repair adds about 15,000 buffers. Insertion is over the
  plan's budget (`check-skew` on v4c: 697 and 256 ps, pending), and 11 clock
  pins of v4c had more than 60 ps of slew at TT behind gates far from their
  flops, which the tree stage now moves (trial v5c, not yet routed).
* Not run yet: the ECO stage, and one uninterrupted `make signoff` from a
  clean checkout (the clean build of 91396cc needed the copy step of
  cffdcf4 by hand, `runs/09_clean_build.rst`). On the routed designs of v4c
  and r91396cc `check-scan`, `check-xprop`, `check-slvt`, `check-util` and
  `bumps-check` pass, and `check-skew` and `check-regions` fail.
* The configuration lists no project fault, so the faults check is N/A.
* Surviving mutants 16, 22 and 29 change one channel's wake or hold update
  in the engine, and 28 marks page 21 lost when another page takes an error
  beat; no check at the ports was found for them. The bar is met.
* The bench runs take 74 s of simulation in all (so_clean) against the 40 s
  that keeps gate-level runs and mutants short; about 4,800 clock-gate triggers at each
  edge set the simulator's speed.
* Link records still cost a host round trip on channels deeper than 1
  (`test=limit` gives idle results at some seeds other than the bench's).
* Floorplan: the engine and the slot reader straddle the macro columns, and
  the units do not keep to their regions; fences lengthened the wirelength
  or made global placement diverge in every try. The horizontal layers bind
  the global route (runs/08).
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
| `make signoff` | every stage to GDS, the whole `signoff run`, the bump check, the own checks and the hand-off views (hours) |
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

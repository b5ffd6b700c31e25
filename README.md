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

**Not signed off.** The function checks pass in full: bench, coverage and
mutants (26 of 30, 15 of 20 in control logic) on commit 61a34db. The third
pass (RTL of commit 4ba4517, the frozen RTL) now has a detailed route
(run v4c), two rounds long and left with 31,645 violations, and a GDS. The
first sign-off run of every group on that layout (`signoff run --only` with
every check but coverage and mutants, which func_r4 ran) started at
19:44 on commit 23c8494 with 10 jobs. It had passed lock, size, design, placement, grid, bench,
equiv, crossings, macros and gatesim (24 of 24 runs on the synthesized and
the final netlist); antenna is N/A (the kit has no antenna rules); lvs
failed on 1,180 shorts (VDD to VSS among them) that the unfinished detailed
route left; power, parasitics and corners passed; slack failed (setup
-148.2 ps on 106 endpoints at SS, hold -101.8 ps on 179 at FF, and one
shift-mode reset path at -657 ps); and electrical failed on 14,265 slew
misses, most on the test-enable pins of clock-gate clones that the tree
stage adds after the `scan_en` buffer tree is built; rtl and ir passed,
and drc failed on 14 of 17 rule items in the windows it ran; and
structure failed on nine constant AXI output bits and six unread input bits
that the interface specification leaves unused, which the configuration now
lists, so that `--only structure` passes. Routing, clocks, sdc,
constrained, exceptions, goals, faults and record had not ended when the
session stopped the run, so their verdicts are not known. The routed timing (own report, below) and the router's violations
already fail, and stand in `signoff/pending` with the own checks that fail.

CI (`.ci/run`, which calls `make ci`) was last tried on a clean clone of
commit 6f07919 with the limits folder beside it, an empty HOME and CI=true:
exit 0 in 50 minutes. Since then the bench, the flow's ECO stage and the
documents changed; `signoff run --only lock,design,bench,coverage,mutants`
on the working tree of 61a34db (run func_r4) passed every item.

Figures below come from the runs named in the last column; "func_r4" is
`signoff run --only lock,design,bench,coverage,mutants` on commit 61a34db,
"v4" is the flow run of RTL 4ba4517 with the flow of commit ab80a94, and
"v4c" is its detailed route (`runs/08_first_detailed_route.rst`).

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (10,000 words in 20,000 cycles, no idle result) | bench run `test=workload`, func_r4, 61a34db |
| underruns in the sustained workload | 0 | 0 (22 pages at the peak) | bench run `test=workload`, func_r4, 61a34db |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, func_r4, 61a34db |
| bench runs on RTL | all pass | 16 of 16 items | func_r4, 61a34db |
| coverage, lines and branches | at least 90% | passing (3 of 3 items) | func_r4, 61a34db |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | func_r4, 61a34db |
| cells | about 50,000 | 114,205 after the flow's synthesis, 143,450 after the tree and hold repair | v4 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +51.0 ps placed, +31.7 ps after the tree, -46.0 ps at global route, -148.1 ps routed (106 endpoints, no ECO) | v4, v4c |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +97.5 ps placed, +40.4 ps after the tree, +15.1 ps at global route, +26.0 ps routed | v4, v4c |
| hold (FF, 8 ps uncertainty) | 0 ps | -122.2 ps on 187 core endpoints after the tree, -96.6 ps on 162 at global route, -101.8 ps on 175 core and -2.2 ps on 7 fabric endpoints routed | v4, v4c |
| outline | 4:1, 52% starting utilization | core 480.8 x 119.9 um, die 484.9 x 124.2 um; 64% after the tree and repair | v4 |
| routing overflow and violations | 0 | 1,350 overflows at global route; 31,645 violations after two rounds of detailed routing | v4, v4c |
| units in their regions | every unit cell in its column | 18,932 host and 15,692 channel cells, 1,426 of half A and 2,217 of half B outside (`check-regions` fails) | v4c |
| SLVT share of instances | at most 32% | 11.4% (15,656 of 137,687) | `make check-slvt` on v4c |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 697 ps and 256 ps (`check-skew` fails); port-register spreads 35 and 42 ps | `make check-skew` on v4c |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | sign-off run on v4c |
| LVS | clean | 1,180 shorts | sign-off run on v4c |
| scan shift through every chain | all chains | 16 chains, 30,151 flops, 4,766 shift cycles (`check-scan` passes) | v4c |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset (`check-xprop` passes) | v4c |
| sign-off timing, electrical | no miss | slack fails in func and shift; 14,265 slew and 94 capacitance misses | sign-off run on v4c |
| power | within the limits | passes | sign-off run on v4c |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | passes | sign-off run on v4c |
| final netlist against the RTL | match | passes (21 of 92,039 compare points by 20,000 random cycles) | sign-off run on v4c |
| DRC | clean | 14 of 17 rule items fail (128 of 637 windows run) | sign-off run on v4c |
| routing, clocks, constraints, exceptions, goals, faults | sign-off | not judged: the run was stopped with the session before these ended | |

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
  with a buffer tree on `scan_en`, a clock tree built from the root nets
  with clock gates split by count and spread, an own global-route stage, a
  report of the nets across each macro column after placement, and an ECO
  stage (written, not yet run).
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion and unit
  regions. Hand-off targets for GDS, LEF, Liberty per corner, netlist, SPEF
  and SDC.

### Open

* Scan enable: the tree stage clones about 8,000 clock gates after the
  buffer tree of `scan_en` is built, so their test-enable pins hang on it
  unbuffered (slews up to 5.6 ns); the tree must be built again after the
  split.
* Detailed route: 31,645 violations after two rounds (108,315 after the
  first), half of them on M2 next to cell pins. The router needs about 47 GB
  with 12 threads and ran partly in swap; a round takes 60 to 90 minutes
  here, so the flow's 20 rounds do not fit in one session.
* Clock tree: legalization after the tree left two level-7 drivers of the
  register tree 63 and 94 um from their leaves, on the far side of
  `u_ctx0` and `u_fb0`; the worst hold miss (-122 ps) lies behind one of
  them. The ECO stage now moves such drivers; the clock-tree stage does not
  yet. Hold repair adds about 15,000 buffers. Insertion is over the plan's
  budget (`check-skew` on v4c: 697 and 256 ps, pending).
* Not run yet: the ECO stage, the hand-off views and one `make signoff`
  from a clean checkout end to end (the stages ran one by one on the
  databases in place). On the routed design `check-scan`, `check-xprop`, `check-slvt`,
  `check-util` and `bumps-check` pass, and `check-skew` and `check-regions`
  fail.
* Surviving mutants 16, 22 and 29 change one channel's wake or hold update
  in the engine, and 28 marks page 21 lost when another page takes an error
  beat; no check at the ports was found for them. The bar is met.
* The runs take 90 s of simulation in all against the 40 s that keeps
  gate-level runs and mutants short; about 4,800 clock-gate triggers at each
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
| `make eco` | the ECO stage on the routed database (part of `make route`) |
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

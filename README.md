# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run place2 (RTL of commit a00d9e6;
macros hatched, cells coloured by unit: engine cyan, host interface blue,
context purple, page table green, refill olive, AXI bridge orange, slot
reader red). The macros follow the plan, but the units still spread past
their regions: the page table sits in the host region and half B, beside
`u_seg3`, is empty.

## Status

**Not signed off. SIGNOFF OPEN at best: no `signoff run` of the whole
configuration has been made on a routed database yet.** The first pass
reached the clock tree, the global route and the start of detailed routing
on the RTL of commit a00d9e6 (runs cts8 and route1). The RTL has moved on
since then (pages taken when their data lands, the `STOP` command, a
shorter reset path), so the next pass starts again from synthesis. Open
items stand in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.006 (10,336 words in 20,736 cycles) | bench run `test=workload`, a871091 |
| underruns in the sustained workload | 0 | 0 | bench run `test=workload`, a871091 |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, a871091 |
| bench runs on RTL | all pass | 10 of 12 pass; `short_frames` and `stalled_channels` give idle results | `signoff run --only lock,design,bench`, a871091 |
| cells | about 50,000 | 86,056 (Yosys, flat, before buffering); 110,492 after the flow's synthesis | RTL of a871091 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +33.4 ps after the clock tree; -114.6 ps at global route (reset path, fixed in the RTL since) | cts8, route1 on a00d9e6 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +88.4 ps after the clock tree; +42.3 ps at global route | cts8, route1 on a00d9e6 |
| hold (FF, 8 ps uncertainty) | 0 ps | -60.8 ps on 690 core endpoints at global route, fabric met | route1 on a00d9e6 |
| outline | 4:1, 52% starting utilization | 477.0 x 119.1 um core for the RTL of a871091 (die 481.0 x 123.1 um); 461.2 x 115.0 um for a00d9e6 | CI flow, a871091; place2 |
| SLVT share of instances | at most 32% | 8.7% of 112,596 after the clock tree | `make check-slvt` on cts8 |
| routing overflow and violations | 0 | 177 overflows at global route, in half A; 53,125 violations at 80% of the detailed router's first round, where the run was stopped | route1 |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas, power, gate-level runs | sign-off | not run | |

Closed:

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`), integration notes and the own checks
  (`doc/checks.rst`).
* Reference model and two Murphi models; `make model` passes.
* Full RTL at full size with all eight macros. Second review: pages are
  taken when their data lands, a limit on pages beyond each channel's first
  (`DEEP_LIMIT`) and a `STOP` command are built; C3 to C5 are handled, C4
  with a directed three-frame phase in the `fabric_reset` run.
* Constraints for `func` and `shift`, with crossing entries for every
  synchronizer and FIFO of the bridge (`crossings` passes on the netlist of
  run cts8).
* The flow through global routing: designed floorplan, scan (16 chains), a
  clock tree built from the root nets with clock gates split and sized, and
  an own global-route stage. Detailed routing was started on it (run
  route1) and stopped in its first round.
* Own checks written and seen to fail once on a bad input: scan shift,
  four-state outputs after reset, SLVT share, utilization, clock insertion
  (run on the database of cts8). Hand-off targets for GDS, LEF, Liberty per
  corner, netlist, SPEF and SDC; LEF, Liberty and SDC were written from a
  clock-tree database, and the others wait for a routed one.

Open:

* Second review C1 (65-byte frames): `short_frames` still gives idle
  results. Pages are no longer short (peak 7); the reads in flight are. C2
  (stalled channels): a few idle results at frame starts remain in
  `stalled_channels`.
* The sustained workload is 0.3% over its goal of 2.0 cycles a word.
* Mutants wait for a bench that passes every run; coverage is measured but
  not in CI. RTL is not frozen.
* Clock tree: the last level leaves up to 120 ps of skew at FF, and the
  insertion (565 ps) is over the plan's 450 ps (`check-skew` fails).
* Routing: the global route overflows in half A, where the placer packs
  the status entries, and the detailed route was stopped in its first round
  with 53,125 violations; the entries need fences or a lower density in
  both halves. Detailed routing, fill, extraction, GDS and the whole
  sign-off run have not been completed. `scan_en` (29,196 pins) has no
  buffer tree.
* The design is 72% over the statement of work's 50,000 cells at the
  smallest allowed CHANNELS; the locked planned size of 100,000 misstates
  the statement of work and is listed in `signoff/pending`.
* The bench takes about 50 s against the 40 s that keeps gate-level runs
  and mutants short.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3, and for `make model` the Debian package `rumur`
with gcc.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the flow through global placement with its checks, and `signoff run --early` on the placed database (19 minutes from a clean clone of a871091: the function checks SIGNOFF PARTIAL with the bench open on the two listed runs, the floorplan check passing, the early run SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing) |
| `make signoff` | every stage to GDS, the whole `signoff run`, the bump check, the own checks and the hand-off views (hours) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; `make stage-NAME` redoes one stage of the stock flow on the databases in place |
| `make checks`, `make check-scan` and the other `check-*` | the own checks (`doc/checks.rst`) |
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

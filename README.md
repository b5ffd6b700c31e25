# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run e3 (RTL of commit a871091, the
flow of this commit without fences; macros hatched, cells coloured by
unit: engine cyan, host interface blue, context purple, page table green,
refill olive, AXI bridge orange, slot reader red). The macros follow the
plan. The units do not keep to their regions: the page table sits in the
host region, the engine spreads under `u_fb0` into the channel region, the
slot reader fills the east of the channel region and half A, and half B
stays empty.

## Status

**Not signed off. SIGNOFF OPEN at best: no `signoff run` of the whole
configuration has been made on a routed database yet.** The second pass
(RTL of commit a871091) reached global routing twice and neither route is
ready for detailed routing: with fences on the regions the placer doubled
the wirelength and the global route overflowed 671,995 times (route2);
without fences it overflowed 18,593 times (e3), over the macro columns that
the engine and the slot reader straddle. The floorplan needs revising
before the next detailed route (`runs/06_fenced_placement.rst`). Open items
stand in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (10,368 words in 20,736 cycles, no idle result) | bench run `test=workload`, this commit |
| underruns in the sustained workload | 0 | 0 | bench run `test=workload`, this commit |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run, af11389 |
| bench runs on RTL | all pass | 15 of 16 items; `stalled_channels` gives 81 idle and 24 abort results | `signoff run --only lock,design,bench`, this commit |
| coverage, lines and branches | at least 90% | waits for a bench that passes; 99.2% and 98.7% without the two failing runs of the second review | tb work before af11389 |
| mutants caught | 26 of 30, 14 of 20 in control | waits for a bench that passes; 23 of 30 and 16 of 20 without those runs | tb work before af11389 |
| cells | about 50,000 | 88,510 (Yosys, flat, before buffering); 112,409 after the flow's synthesis | af11389 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off | +79.4 ps placed, +32.1 ps after the tree, -217.9 ps at global route | e3 on a871091 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off | +58.8 ps placed, +31.0 ps after the tree, -19.3 ps at global route | e3 on a871091 |
| hold (FF, 8 ps uncertainty) | 0 ps | -105.6 ps on 850 core endpoints after the tree, -121.7 ps at global route | e3 on a871091 |
| outline | 4:1, 52% starting utilization | core 479.0 x 119.6 um, die 483.1 x 123.8 um for af11389; core 477.0 x 119.1 um for a871091 | floorplan of af11389; e3 |
| routing overflow and violations | 0 | 18,593 overflows at global route, over the macro columns (e3); 671,995 with fences (route2) | e3, route2 on a871091 |
| units in their regions | every unit cell in its column | 17,764 host and 15,727 channel cells and all of half B outside (`check-regions` fails) | e3 on a871091 |
| SLVT share of instances | at most 32% | 8.7% after the clock tree | `make check-slvt` on cts8, a00d9e6 |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas, power, gate-level runs | sign-off | not run | |

Closed:

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`), integration notes and the own checks
  (`doc/checks.rst`).
* Reference model and two Murphi models.
* Full RTL at full size with all eight macros. Second review: pages are
  taken when their data lands, `DEEP_LIMIT` and the `STOP` command are
  built, a frame's last data read carries the next record, and context
  write-backs no longer block reads; C1 and C3 to C5 are handled. A landing
  into an empty chain copies its own page, and `workload` and
  `short_frames` give no idle result.
* Constraints for `func` and `shift`, with crossing entries for every
  synchronizer and FIFO of the bridge.
* The flow through global routing: designed floorplan, scan (16 chains) with
  a buffer tree on `scan_en`, a clock tree built from the root nets with
  clock gates split and sized, and an own global-route stage.
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion and unit
  regions. Hand-off targets for GDS, LEF, Liberty per corner, netlist, SPEF
  and SDC. Coverage runs in CI (`make ci`), open until the bench passes.

Open:

* Second review C2: `stalled_channels` gives idle and abort results, and
  whether the testbench's calendar change keeps to the interface is not
  settled. Mutants and coverage wait for a bench that passes every run.
* Link records still cost a host round trip on channels deeper than 1
  (`test=limit` gives idle results on some seeds), which the interface's
  full-rate rule does not allow for.
* Floorplan: without fences the engine and the slot reader straddle the
  macro columns, and the global route overflows over the macros; with fences
  the wirelength doubles. The regions need sizing and ordering by the nets
  that cross between units (`runs/06_fenced_placement.rst`).
* The detailed router's memory grew by about 13 GB for each tenth of its
  first round at 6 and 8 threads, which would not finish on this machine;
  the next detailed route runs with 4 threads and nothing beside it.
* Not run: detailed route to the end, the ECO stage (`flow/eco.tcl`,
  written, never run), fill, extraction, GDS and the whole sign-off run.
  RTL is not frozen, so no die outline joins the limits yet.
* Clock tree: insertion over the plan's budget (`check-skew` failed on
  cts8), and hold misses of about 100 ps at FF after repair in both passes.
* The design is 77% over the statement of work's 50,000 cells at the
  smallest allowed CHANNELS; the locked planned size of 100,000 misstates
  the statement of work and is listed in `signoff/pending`.
* The bench takes about 47 s against the 40 s that keeps gate-level runs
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database (figures of the CI dry run below) |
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

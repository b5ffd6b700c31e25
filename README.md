# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run cand (the flow to global route
of commit d09ffe1, the present RTL in the floorplan drawn from the measured
connections; macros hatched, cells coloured by unit: engine cyan, host
interface blue, context purple, page table green, refill olive, AXI bridge
orange, slot reader red). The engine, refill and bridge stand between the
frame-buffer macros. The page table goes west of `u_fb0`, and the slot
reader spills west under `u_fb1` and `u_seg0`.

![Routed layout, M4 to M7](doc/kemi_txbm_route.png)

The second picture is the final GDS of run ra561026, the last routed build,
in the old floorplan (the clean `make signoff` of commit a561026, RTL of
commit 4ba4517, six rounds of detailed routing, 1,563 router violations
left), drawn by `flow/route_picture.py` with M4 (red), M5 (orange), M6
(purple) and M7 (cyan); M2 and M3 are left out. Over the macro columns only
M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF OPEN).** The RTL changed since the last routed
build, so the figures below come from three sources, each named in the
table:

* the function checks and bench seeds of the present RTL, frozen at commit
  48acbf6 (so_func, seeds, mutant_tests; run records 21, 22 and 24);
* the flow to global route of the present RTL in the new floorplan (cand,
  run record 23) and of the RTL before it (fp1, fp3, gr4e97cf4);
* the clean `make signoff` of commit a561026 (RTL 4ba4517, old floorplan;
  ra561026 and its sign-off run so_ra561026,
  `runs/16_idle_bench_and_release.rst`), where a figure has not been measured
  again.

Changes since the last landing:

* **Per-channel limit under full load.** A channel may have a second copy in
  flight once its segment is empty, and a channel that is sent a word while
  a copy of its own is in flight is urgent: its copies are picked, queued
  (in a fifth queue entry that only urgent copies reach) and started first.
  A dropping or stopped channel is never urgent (review findings D3 and D4).
  The depth-1 fetch trigger counts the rows that copies in flight will
  stage, and an abort marker waits at F3 behind the slot read like a row
  copy (commits 3686242, c4f552b and 48acbf6; specification sections Rows
  held, Urgent copies and Per-channel limit; `runs/21_per_channel_limit.rst`).
  `txbm_refill` grew from 14,039 to 20,061 cells.
* **Bench checks** written from the specification: the depth-1 first fetch at
  the AXI port, every request of a channel restarted at the per-channel
  limit under full load, an abort marker against a slot read, and a read on
  AR at a fabric reset (`runs/22_bench_checks.rst`). On the RTL before the
  fix they fail `landing` at 11 seeds and `stalled_channels` at 19 of 20;
  on the present RTL all twelve runs pass at seeds 1 to 20 (240 of 240,
  run seeds).
* **Fabric reset:** the interface now says that a read decided but not yet
  on AR at the reset may be lost or issued after it.
* **Fixed outline:** the die stays at 484.875 x 124.219 um (60,231 um2, the
  locked goal is at most 60,300 um2), set as `DIE_AREA` and `CORE_AREA`
  and held by the floorplan check. On the present RTL the cells fill 53.9%
  of the core at the floorplan.
* **Floorplan from the measured connections:** the context column stands at
  the west edge and the engine joins the page table, refill and bridge
  between the frame-buffer macros (`doc/floorplan.rst`, reviewed as findings
  F1 to F10 of `doc/design_review.rst`). On RTL 4e97cf4 the first global
  route overflowed 84 times against 1,496 (fp1 against gr4e97cf4).
* **Late kit update script:** `make kit-update` writes the updated kit for
  the ECO into `build/kit` (45 banned cells found in the Liberty files, 30
  Liberty copies without them, M1 to M7 capacitance scaled in the layer RC
  and the extraction rules), and two checks hold a netlist and the written
  kit to it (`doc/checks.rst`, section Late kit update). The ECO itself is
  not written yet. The synthesized netlist of run cand holds 1,350 banned
  instances, all AOI and OAI cells of drive x1.
* **Scan order by the clock tree:** after the tree the chains are stitched
  again in clock-tree order within windows of 64 flops, and the hold buffers
  on scan inputs fell from 7,356 to 1,331 (fp3 against fp1,
  `runs/23_floorplan_and_scan_order.rst`).

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90, a561026 and 9a69a3c. A trial of `.ci/run` on commit
f3c3f4c, in a clean clone with an empty `HOME`, passed in 31 minutes, the
function checks (with the mutant check, 27 of 30 and 16 of 20) taking 15 of
them.

In the table, "so_func" is `signoff run --only
lock,design,bench,coverage,mutants`; "seeds" is the twelve runs at seeds 1
to 20 with the bench binary; "mutant_tests" is so_func and the seeds again
with the phase for the engine's wake (bench commit e31b5f0); "cand" is `make cts` and `make stage-grt` of
commit d09ffe1 (RTL 48acbf6, new floorplan, scan order) with 8 threads;
"fp1" and "fp3" are the same on RTL 4e97cf4 (run record 23); "ra561026" is
the last routed flow run and "so_ra561026" its sign-off run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | so_func, RTL 48acbf6 |
| underruns in the sustained workload | 0 | 0 (16 pages at the peak) | so_func |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run |
| per-channel limit under full load | no idle result or underrun where the full-rate rule allows none | `stalled_channels` passes at seeds 1 to 20 (1 of 20 with the new check on RTL 4e97cf4) | seeds |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items; 12.9 s of CPU for the twelve runs; all twelve runs at seeds 1 to 20 | mutant_tests |
| coverage, lines and branches | at least 90% | 99.8% and 99.4% | so_func |
| mutants caught | 26 of 30, 14 of 20 in control | 90% (27 of 30), 80% in control (16 of 20); survivors 23, 29, 30 and 95, 97, 101, 104 | mutant_tests, bench e31b5f0, RTL 48acbf6 |
| cells | about 50,000 | 121,662 after the flow's synthesis (112,756 on RTL 4e97cf4) | cand; gr4e97cf4 |
| outline | 4:1, 52% starting utilization, die at most 60,300 um2 | die 484.875 x 124.219 um (60,231 um2), core 480.816 x 119.880 um; 53.9% at the floorplan | cand |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +11.7 ps placed, +28.1 ps after the tree, -14.3 ps on 1 endpoint after repair at global route (cand); -106.8 ps routed on 33 endpoints (ra561026, no ECO) | cand; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +114.9 ps placed, +46.2 ps after the tree, +32.0 ps at global route | cand |
| hold (FF, 8 ps uncertainty) | 0 ps | -7.5 ps on 3 endpoints after the tree, +1.4 ps at global route (cand); -10.2 ps routed on 27 endpoints, SI pins (ra561026) | cand; so_ra561026 |
| routing overflow | 0 at the first global route | 476 (cand: 133 on M2, 172 on M4, 169 on M6, in the slot reader west of and under `u_fb1` and `u_seg0`); 84 on RTL 4e97cf4 (fp1), 1,496 in the old floorplan (gr4e97cf4) | cand; fp1; gr4e97cf4 |
| hold buffers on scan inputs | under 1,000 | 1,355 after the tree (cand); 1,331 (fp3) against 7,356 (fp1) | cand; fp3 |
| clock-gate instances and clones | under 3% of cells | 10,815 after the tree (1,786 gates split into 8,610 clones), about 8%; packing each gate's flops gave 3,097 but overflowed 17,731 times (fp2) | cand; run record 23 |
| nets over each macro column | under 70% of its tracks | at most 36.0% of 2,387 (`u_seg0`, 859 nets) | cand |
| routing violations | 0 | 1,546 router violations with 338 shorts at sign-off, old floorplan | so_ra561026 |
| units in their regions | every unit cell in its column | not run on the new floorplan; missed in the old one (`check-regions`) | ra561026 |
| SLVT share of instances, flops LVT | at most 32%, every flop LVT | 11.6% (15,544 of 134,277), every sequential cell and clock gate LVT (`check-slvt` passes) | ra561026 |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 634 ps and 275 ps (`check-skew` fails); at global route in cand the worst path's clock network delay is 557 to 655 ps | ra561026; cand |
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
| final netlist against the RTL | match | passes | so_ra561026 |
| DRC | clean | 6 of 9 rule items fail (34 markers on 128 of 637 windows) | so_ra561026 |

### RTL freeze

The RTL is frozen at commit 48acbf6. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The RTL
has not yet been through the flow past global route, gate-level runs,
equivalence or four-state runs.

### Closed

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`, with the second copy and the floorplan),
  integration notes and the own checks (`doc/checks.rst`).
* Reference model and two Murphi models. The pipeline model now has the
  second copy, urgent copies, abort markers and the depth-1 fetch level;
  `make model` on three threads gave every run as expected in 39 minutes,
  and the six new fault variants fail (`doc/models.rst`, findings M7 to
  M9).
* Full RTL at full size with all eight macros, with the per-channel limit
  held under full load in every run at seeds 1 to 20.
* Bench and coverage pass; the bench covers the weaknesses listed at the last
  landing (abort marker against the slot read, fetch decided before a
  fabric reset, the depth-1 first fetch).
* Bench time: 12.3 s of RTL simulation for the twelve runs.
* Fixed outline and the floorplan drawn from the measured connections, with
  its review.
* Constraints for `func` and `shift`, with crossing entries for every
  synchronizer and FIFO of the bridge.
* The flow through detailed routing as before, with the scan chains now
  stitched again in clock-tree order after the tree, and an ECO stage (run
  once, not part of `make route`).
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion, unit
  regions and the floorplan (fixed outline).
* Hand-off targets for GDS, LEF, Liberty per corner, netlist, SPEF and SDC
  of both modes; `make signoff` of ra561026 wrote all of them. The views
  were not read back by another tool.

### Open

* No routed build of the present RTL or floorplan, and no sign-off run of
  them. The first global route of cand overflows 476 times, mostly where
  the slot reader spills west under `u_fb1` and `u_seg0` (about 80% of the
  congestion markers), and core setup after repair at global route is
  -14.3 ps on the segment write data, whose path carries hold buffers on
  long wires because the segment macros are clocked about 90 ps after the
  refill's flops. The goal before detailed routing (no overflow, +30 ps on
  both clocks, hold met) is not reached.
* Clock-gate clones are about 8% of the cells against 3%; packing each
  gate's flops cost more wire than it saved (run record 23).
* Hold buffers on scan inputs: 1,355 against the goal of 1,000.
* The region widths, macro origins and pin places follow the cell areas of
  each run; they are to be fixed in the scripts at first sign-off (review
  finding F5), and the clock wire estimate on M5 alone (F10) is open.
* Detailed route, ECO memory, drc, lvs, slack, electrical, check-skew and
  check-regions stay open as in `signoff/pending`, from the last routed
  build (old floorplan).
* Surviving mutants (mutant_tests): the urgent flag set while dropping (23),
  which only lets one copy jump the queue by up to 3 cycles; the engine's
  hold rewrite (30), which moves one channel's picks by a few cycles; page
  decode bits of the frame-buffer writer (29, 101), of the kind that run
  record 20 showed no port can see; the drain (95), whose outcome the
  interface now leaves free; the reader's open bit (104) and a write row of
  channel 314 (97), not analysed again (`runs/24_mutant_tests.rst`).
* The fabric reset section of the interface does not name the few core
  cycles in which the core side has not yet seen a fabric reset. The RTL
  loses every read decided before it has seen the reset, which the section
  allows for reads decided before the reset.
* The specification's bound on the loop of an urgent copy leaves open a
  frame start that meets an engine operation of the same channel or a held
  plain request, and several channels at the limit whose rows become
  eligible together; no run showed an idle result from either.
* The pipeline model cannot fill the copy queue with two channels, so the
  fifth queue entry and the age order of urgent copies are not model-checked
  (finding M7); RTL assertions for them are proposed, not written. The
  specification names two places for the drop check of a copy (finding M9).
* The configuration lists no project fault, so the faults check is N/A.
* Link records cost a host round trip on channels deeper than 1. The
  interface allows such a channel at the per-channel limit to run dry for at
  most 820 cycles a link record between two frames, and `test=limit` checks
  each idle result against that bound.
* The design is about 2.4 times the statement of work's 50,000 cells at the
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
| `make kit-update` | the kit of the late kit update into `build/kit` for the ECO (Liberty without the banned cells, scaled layer RC and extraction rules); `make check-kit-netlist` and `make check-kit-rc` check a netlist and the written kit (`doc/checks.rst`) |
| `make eco` | the ECO stage on the routed database (run once on ra561026, where its route outgrew the memory; not part of `make route`) |
| `make handoff` | the hand-off views into `build/handoff` |
| `make model` | the reference model's checks and both Murphi models (outside CI, about 40 minutes on three threads) |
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

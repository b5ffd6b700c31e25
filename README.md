# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run bkw128 (the present RTL in the
floorplan drawn from the measured connections, with the flow's settings of
commit f081fd7; macros hatched, cells coloured by unit: engine cyan, host
interface blue, context purple, page table green, refill olive, AXI bridge
orange, slot reader red), drawn by `flow/picture.py`. The engine, refill and
bridge stand between the frame-buffer macros, and the page table goes west
of `u_fb0`. The strip under `u_fb1` and `u_seg0` is kept free by a soft
placement blockage, so the slot reader stands on both sides of it.

![Routed layout, M4 to M7](doc/kemi_txbm_route.png)

The second picture is the final GDS of run ra561026, the last routed build,
in the old floorplan (the clean `make signoff` of commit a561026, RTL of
commit 4ba4517, six rounds of detailed routing, 1,563 router violations
left), drawn by `flow/route_picture.py` with M4 (red), M5 (orange), M6
(purple) and M7 (cyan); M2 and M3 are left out. Over the macro columns only
M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF OPEN).** No build of the present RTL and
floorplan has been routed to its end or signed off yet, so the figures come
from these sources, each named in the table:

* the function checks and bench seeds of the present RTL (the engine of
  commit cadfddc, testbench of commit beb0a30; so_func28 and the seeds of
  `runs/28_port_defects.rst`);
* the flow of fe39525 (RTL of the freeze, 48acbf6): the tree and global
  route e4 with the `set_dont_use` fix, and before it e0 and e1
  (`runs/27_router_layers.rst`); synthesis and the tree of the mended engine
  without its sweep (n1, commit 1c7c20a);
* the flow to global route of bkw128 and cand (run records 23 and 25);
* the clean `make signoff` of commit a561026 (RTL 4ba4517, old floorplan;
  ra561026 and its sign-off run so_ra561026,
  `runs/16_idle_bench_and_release.rst`), where a figure has not been measured
  again.

Changes since the last landing (`runs/28_port_defects.rst`):

* **Engine mends of port defects**, each with a directed testbench phase
  that fails on fe39525 and passes now:
  * a depth-1 channel no longer hangs when its next header is parsed in the
    cycle in which its last word is taken (no hold from a stale level);
  * a `CLASS` write that makes a class deeper no longer strands a held
    channel (every slot read of a deeper class wakes it);
  * a stalled completion stream no longer stops landings and the R channel
    (96 record entries, fetching stops while frame ends outstanding and
    records waiting reach 88);
  * `FRAME_DONE` carries bit 59 for a frame whose earlier read failed.
* **Held-back fetches.** A sweep promotes one channel in 19 cycles that the
  start or drop limit holds back. The interface states a bound of CHANNELS x
  25 cycles, which `test=fetch_waits` still misses by up to 46 cycles.
* **Tests of the full-rate cases** (`limit_fixed`, `limit_drawn`,
  `deep_dropped`, `class_row_128`, `class_row_32`, `fetch_waits`) run on
  their own, outside the twelve sign-off runs; the failing ones are listed
  misses.
* **Documents.** The interface, plan, units, models and integration notes
  are corrected where they were false or left a reader to guess (reset
  edges, ARESETn, record bits, bounds left free, the two-cycle rule, page use
  over host latency).
* **Sign-off rows.** `signoff/pending` keys the slack and electrical rows by
  the items that their reasons name.
* **Global route with the `set_dont_use` fix (e4):** 0 overflow, 0 flops
  swapped back; setup -12.6 ps on 2 endpoints and hold -20.9 ps on 3 remain.

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90, a561026, 9a69a3c, cdb4a4d, ac8f1dd and fe39525. On commit
beb0a30, `make early` (the flow part of `make ci`: synthesis to global
placement, its checks and `signoff run --early`) passed in a clean clone, and
the function part passed as so_func28 in the working tree of the same commit.
The later commits change documents, `signoff/pending` and the own run
`fetch_waits`, which is not among the sign-off runs.

In the table, "so_func28" is `signoff run --only
lock,design,bench,coverage,mutants` on commit beb0a30; "seeds of RTL
cadfddc" are the bench runs of `runs/28_port_defects.rst`; "so_func" is the
same check on the RTL of the freeze; "seeds" is the twelve runs at seeds 1
to 20 with the bench binary; "mutant_tests" is so_func and the seeds again
with the phase for the engine's wake (bench commit e31b5f0); "cand" is `make
cts` and `make stage-grt` of commit d09ffe1 (RTL 48acbf6); "bksoft" is the
same with the strip blockage (run before commit f081fd7, which then took
it), scan windows of 64 and 5 router rounds, and "bkw128" is bksoft's
placement with the tree and global route of commit f081fd7 (windows of 128,
40 rounds), 4 or 8 threads; "ra561026" is the last
routed flow run (old floorplan) and "so_ra561026" its sign-off run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) at seeds 1 to 20 | seeds of RTL cadfddc |
| underruns in the sustained workload | 0 | 0 at seeds 1 to 20 (15 to 24 pages at the peak at 800 cycles of host latency) | seeds of RTL cadfddc |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run |
| per-channel limit under full load | no idle result or underrun where the full-rate rule allows none | `stalled_channels` and `limit` pass at seeds 1 to 20; `limit_fixed` fails at 1 (seed 10) of seeds 1 to 10 and `limit_drawn` at 2 (seeds 5 and 6) (four channels at the limit, host latency below 800 cycles); `stalled_channels` passes only 9 of 20 seeds at 680 cycles of host latency | seeds of RTL cadfddc |
| class table rows on the RTL | no idle result or underrun | `class_row_128` fails at 7 and `class_row_32` at 4 of seeds 1 to 10; the other rows not run | seeds of RTL cadfddc |
| held-back frame starts and drops | within CHANNELS x 25 cycles (interface) | `fetch_waits` fails at 9 of seeds 1 to 10, up to 46 cycles over | seeds of RTL cadfddc |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items; 27.0 s of CPU for the twelve runs; the twelve runs pass at seeds 1 to 3 | so_func28; seeds of RTL cadfddc |
| coverage, lines and branches | at least 90% | 99.8% and 99.4% | so_func28 |
| mutants caught | 26 of 30, 14 of 20 in control | 93.3% (28 of 30, 3 proved equivalent), 80% in control (16 of 20); survivors 23, 29 and 96, 98, 102, 105 of this draw | so_func28 |
| cells | about 50,000 | 126,854 after the flow's synthesis of the mended engine without its sweep; 121,662 for the RTL of the freeze, 137,623 after repair at global route (bkw128) | n1; cand; bkw128 |
| outline | 4:1, 52% starting utilization, die at most 60,300 um2 | die 484.875 x 124.219 um (60,231 um2), core 480.816 x 119.880 um; 53.9% at the floorplan | cand |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +30.3 ps after the tree (+30.6 ps in n1); -12.6 ps on 2 endpoints after repair at global route with the `set_dont_use` fix (e4); +4.7 ps with the platform's layer adjustments (e0); -106.8 ps routed on 33 endpoints in the old floorplan (ra561026, no ECO) | e4; n1; e0; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +48.5 ps after the tree (+31.1 ps in n1), +40.3 ps at global route (e4) | e4; n1 |
| hold (FF, 8 ps uncertainty) | 0 ps | +3.6 ps after the tree, -20.9 ps on 3 endpoints at global route (e4, `u_reader/g_entry[213].open`), +2.7 ps in e0; -10.2 ps routed on 27 endpoints, SI pins (ra561026) | e4; e0; so_ra561026 |
| routing overflow | 0 at the first global route | 0 with the flow's adjustments after 1 h 52 min of rounds (e4, the same route as e1), 0 after 24 rounds with the platform's (e0) | e4; e0 |
| hold buffers on scan inputs | under 1,000 | 769 in the scan-input pass after the tree (1,070 in the functional pass); 1,090 in bkw128 | tree of c4fcbc2; bkw128 |
| clock-gate instances and clones | under 3% of cells | 1,889 gates split into 8,817 clones after the tree, about 8% of the cells with the gates; packing each gate's flops gave 3,097 but overflowed 17,731 times (fp2) | bkw128; run record 23 |
| nets over each macro column | under 70% of its tracks | missed at the edge: 1,671 nets over `u_fb1` and `u_seg0` (70.0% of 2,387), since the slot reader now stands on both sides of the strip blockage; 859 (36.0%) without it (cand) | bkw128; cand |
| routing violations | 0 | 90,079 after the first router round of e1 (120,447 in bkw128), no round after it; 1,546 router violations with 338 shorts at sign-off in the old floorplan | e1; bkw128; so_ra561026 |
| units in their regions | every unit cell in its column | missed (`check-regions` fails): 4,121 of 6,431 host cells, 17,431 of 79,890 channel cells, 1,558 of 3,840 and 1,734 of 1,920 entries of the halves outside their columns | bkw128 |
| SLVT share of instances, flops LVT | at most 32%, every flop LVT | 11.6% (15,544 of 134,277), every sequential cell and clock gate LVT (`check-slvt` passes) | ra561026 |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 454 to 593 ps core and 175 to 227 ps fabric after the tree, placement estimate (`check-skew` fails); 634 ps and 275 ps on the routed old floorplan | tree of c4fcbc2; ra561026 |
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

The RTL was frozen at commit 48acbf6. The descriptor engine changed after
it, for port defects that directed tests show (commits 20d3100, 38384a6
and cadfddc, `runs/28_port_defects.rst`); no other unit changed. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit message. The present RTL has been through synthesis and the
clock tree only without its sweep (n1), and not through gate-level runs,
equivalence, four-state runs or `make model`. The layout scripts need no
ECO or patch for the change, since no layout of it exists yet: the next
build runs from synthesis.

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
* The flow through detailed routing, with the scan chains stitched again
  in clock-tree order after the tree, the strip under `u_fb1` and `u_seg0`
  kept free for global placement, and the ECO stage as the last step of
  `make route` (run once, on ra561026, before it joined `make route`).
* Own checks, each seen to fail once on a bad input: scan shift, four-state
  outputs after reset, SLVT share, utilization, clock insertion, unit
  regions and the floorplan (fixed outline).
* Hand-off targets for GDS, LEF, Liberty per corner, netlist, SPEF and SDC
  of both modes; `make signoff` of ra561026 wrote all of them. The views
  were not read back by another tool.

### Open

* Port defects without a mend (tests listed as misses, outside the twelve
  sign-off runs): four channels at the per-channel limit (`limit_fixed`,
  `limit_drawn`), the class rows for 128 and 32 channels (`class_row_128`,
  `class_row_32`), deep channels dropped from the calendar (`deep_dropped`
  passes at seeds 1 to 10 and does not reproduce the case), and the bound on
  held-back fetches (`fetch_waits`). `stalled_channels` fails below 800
  cycles of host latency on its restarted channel (also on fe39525), not
  diagnosed.
* No routed build of the present RTL or floorplan, and no sign-off run of
  them. The goal before detailed routing (no overflow, hold met, setup at
  least +30 ps) was met for overflow and missed for core setup and hold in
  e4 (-12.6 ps on 2 endpoints, -20.9 ps on 3), on the RTL of the freeze.
* A full build to global route takes about three hours on this machine
  (synthesis 20 minutes, placement 25, tree 15, the global route's 39 rounds
  112 and its repair 25), and the router's first round 70 minutes, so a
  clean `make signoff` does not fit in one working session. The router's
  peak memory (45.3 GB in e1, 47.8 GB in bkw128) is over the goal of 40 GB
  without swap, and the ECO stage has not run on this floorplan.
* The detailed route of bkw128 left 120,447, 34,991 and 31,150 violations
  after its first three rounds (45, 58 and 47 minutes) before the last
  landing stopped it; the old floorplan's first three rounds left 111,058,
  35,646 and 32,782.
* Clock-gate clones are about 8% of the cells against 3%; packing each
  gate's flops cost more wire than it saved (run record 23).
* Hold buffers on scan inputs: 1,090 after the tree against the goal of
  1,000.
* The strip blockage makes the slot reader stand on both sides of the
  `u_fb1` and `u_seg0` column, so 1,671 nets cross it, 70.0% of its
  upper-bound track count, at the plan's limit.
* The region widths, macro origins and pin places follow the cell areas of
  each run; they are to be fixed in the scripts at first sign-off (review
  finding F5), and the clock wire estimate on M5 alone (F10) is open; it
  is in effect only from commit c4fcbc2 on.
* Detailed route, ECO memory, drc, lvs, slack, electrical and check-skew
  stay open as in `signoff/pending`, from the last routed build (old
  floorplan); check-regions fails on the placement of bkw128 with the
  figures in the table.
* Surviving mutants (so_func28, the draw of the present RTL): the urgent
  flag set while dropping (23), which only lets one copy jump the queue by
  up to 3 cycles; page decode bits of the frame-buffer writer (29, 102), of
  the kind that run record 20 showed no port can see; the drain's wait for a
  fetch in S2 (96), whose outcome the interface leaves free; the reader's
  open bit (105) and a write row of channel 314 (98), not analysed again.
  The same kinds survived the draw of the freeze (`runs/24_mutant_tests.rst`).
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
* The late kit update ECO (`make kit-eco`, `signoff/kemi_txbm_eco.toml`)
  has run only on the flow's gcd example with ten forced banned cells,
  where it replaced all of them and routed the touched nets clean
  (`runs/26_kit_eco_mechanics.rst`). It waits for a routed database of the
  block.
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
| `make signoff` | every stage to GDS, the whole `signoff run`, the bump check, the own checks and the hand-off views (205 minutes to the end of the sign-off run with 12 threads and six router rounds in ra561026, when nothing else runs beside the router); the run's figures go to `runs/signoff.csv` (`SIGNOFF_ARGS=` leaves them out) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; `make stage-NAME` redoes one stage of the stock flow on the databases in place |
| `make checks`, `make check-scan` and the other `check-*` | the own checks (`doc/checks.rst`) |
| `make kit-update` | the kit of the late kit update into `build/kit` for the ECO (Liberty without the banned cells at SS, TT and FF, a replacement for each banned cell, scaled layer RC and extraction rules); `make check-kit-netlist` and `make check-kit-rc` check a netlist and the written kit (`doc/checks.rst`) |
| `make kit-eco` | the late kit update ECO on the first sign-off database, into variant `kit_eco`: banned cells replaced, repair with the updated kit, route of the touched nets, fill, final views and GDS (`flow/kit_eco.mk`); tried only on the flow's gcd example so far (`runs/26_kit_eco_mechanics.rst`) |
| `make eco-signoff` | `make signoff`, then `make kit-eco`, `signoff run signoff/kemi_txbm_eco.toml --record`, `check-kit-macros` and `check-kit-netlist` on the ECO's netlist |
| `make eco` | the ECO stage alone on the routed database in place, in three processes (clock drivers and extraction, repair, route of the touched nets); `make route` ends with it (run once, on ra561026, in one process before the route, where its route outgrew the memory) |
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

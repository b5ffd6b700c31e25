# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run lay2 (commit d185e54, the
RTL of this landing), in the floorplan drawn from the measured connections;
macros hatched, cells coloured by unit: engine cyan, host interface blue,
context purple, page table green, refill olive, AXI bridge orange, slot
reader red. It is drawn by `flow/picture.py`. The engine, refill and bridge
stand between the frame-buffer macros, and the page table goes west of
`u_fb0`. The strip under `u_fb1` and `u_seg0` is kept free by a soft
placement blockage, so the slot reader stands on both sides of it; 1,233
nets cross that column after this placement (51.7% of its upper-bound
track count).

![Routed layout, M4 to M7](doc/kemi_txbm_route.png)

The second picture is the final GDS of run ra561026, the last routed build,
in the old floorplan (the clean `make signoff` of commit a561026, RTL of
commit 4ba4517, six rounds of detailed routing, 1,563 router violations
left), drawn by `flow/route_picture.py` with M4 (red), M5 (orange), M6
(purple) and M7 (cyan); M2 and M3 are left out. Over the macro columns only
M6 runs east to west, and it is full there.

## Status

**Not signed off (SIGNOFF OPEN).** No build of the present RTL has been
routed or signed off, so the figures come from these sources, each named in
the table:

* the function checks and bench runs of the present RTL and testbench
  (commit d185e54; so_func38 and the runs of
  `runs/35_frame_starts_and_class_rows.rst`);
* lay1, the flow of the last landing's RTL (398c39f) with the global-route
  stage of commit 141f7ed, through the global route with its repair and one
  round of the detailed router (`runs/34_global_route_rounds.rst`);
* the flow of commit ac97f33 to the clock tree and through the 40 rounds of
  its global route (r33), and of earlier RTL: 3a0a58f (m32, m32g), a408cca
  (m30, m31), 96e939e (m29), fe39525 (e4, RTL of the freeze), and the
  placements bkw128 and cand (run records 23 and 25);
* the clean `make signoff` of commit a561026 (RTL 4ba4517, old floorplan;
  ra561026 and its sign-off run so_ra561026,
  `runs/16_idle_bench_and_release.rst`), where a figure has not been measured
  again.

Changes since the last landing (run records 34 and 35):

* **Global route.** The reserve is cut on M4 and M6 and raised on M3, and
  the stage runs 10 rounds in place of 40. On r33's tree this left 12
  overflows and -49 ps of setup before repair, against 26 and -594.2 ps
  after the old 40 rounds, in 15 minutes against 2 h 44 min. In lay1 the
  stage took 44 minutes with its repair and ended at -14.5 ps of core setup
  on 29 endpoints, with 354 overflows.
* **Engine, shortest frames.** A frame of one read keeps its length in its
  context word and takes no length-queue entry, and frame starts may fill
  224 entries of the read FIFO. Frames of 9 to 16 bytes on 384 channels now
  give data on every request.
* **Engine, 64-channel row.** A channel of depth 3 or more with trigger 3
  keeps the last two pages of its depth for a read at a 4 KB boundary and a
  first read behind a short tail page. The row for 64 channels becomes
  0x0000_3204 with `DEEP_LIMIT` 96.
* **Frame start hold.** The hold is tied to its frame: the engine marks the
  first page of a frame that may find its channel dry (after `SETUP`, a
  link record or any other non-frame header, a lost read or a drop), the
  mark travels with the page into the sop row, and the reader holds only a
  marked sop row. Frames behind link records now give data from their sop
  word on (`link_dry_start`). The engine, page table, refill and reader
  change (138,929 cells after the flow's synthesis, 135,641 before).
* **Testbench.** Directed tests `link_dry_start`, `class_row_64_depth`,
  `class_row_64_cut` and `shortest_frames`, a short-frame phase in
  `core_reset` and an aligned one-word phase in `limit`.

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90, a561026, 9a69a3c, cdb4a4d, ac8f1dd, fe39525, 96e939e,
b60db9a, cb1048b, de13ee2 and 398c39f. On the present RTL and testbench the
function part passed as so_func38 in the working tree, and the flow part
(`make early`) in a clean clone of d185e54 as ci38 (138,929 cells, 58.8% at
the floorplan). The commits after d185e54 change documents and run records
only.

In the table, "so_func38" is `signoff run --only
lock,design,bench,coverage,mutants` on commit d185e54, "so_func37",
"so_func36" and "so_func34" the same on c7db38a, e96b53e and ac97f33; "runs"
are the bench runs of run record 35 on d185e54; "lay1" is `make cts` and `make stage-grt` of
398c39f with the flow of 141f7ed, 8 threads, and one round of `make
stage-5_2_route`; "lay2" is `make cts` and `make stage-grt` of d185e54
(8 threads), in its placement at this landing; "ci38" is `make early` of
d185e54 in a clean clone;
"r33" is `make place`, `make cts` and `make stage-grt` of ac97f33; "m32" is
`make cts` of 0642159 and "m32g" `make stage-grt` of cb1048b on its tree;
"e4" is the tree and global route of fe39525; "cand" is `make cts` and
`make stage-grt` of d09ffe1 (RTL 48acbf6); "bkw128" is the placement with
the strip blockage and the tree and global route of f081fd7; "ra561026" is
the last routed flow run (old floorplan) and "so_ra561026" its sign-off
run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | so_func38; runs |
| underruns in the sustained workload | 0 | 0 (8 pages at the peak at 800 cycles of host latency) | so_func38 |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run |
| per-channel limit under full load | no idle result or underrun where the full-rate rule allows none | `limit` (with a late channel's first frame, frame ends beside plain copies and aligned one-word frame ends) passes in so_func38; `limit_one_group` in one, two and four groups, `limit_first_frame`, `limit_fixed` and `limit_drawn` pass at seeds 1 to 3 (1 and 2 for the last two), and `link_dry_start` (two link records before every tenth frame, each channel dry before the frame behind them) at seeds 1 to 10, with at most 888 idle cycles behind two link records against 1,640; the copy-loop count still allows one idle result after a one-word last row with three channels at the limit and empty calendar slots, which no test builds | so_func38; runs |
| class table rows on the RTL | no idle result or underrun beyond the rule's allowance | the rows for 256, 128, 32, 16, 8 and 4 channels and `class_row_32_cut` pass at seeds 1 to 3; the row for 64 channels at its new setting (0x0000_3204, `DEEP_LIMIT` 96) passes `class_row_64` and `class_row_64_cut` at seeds 1 to 10 (1 to 24 at 384 and 512 channels on branch commit e3f24ee); missed: `class_row_64_depth` (every channel at a 4 KB cut behind a short last page at once) gives idle results at seeds 1 to 10; the 512-channel row passed at seeds 1 to 3 on a 512-channel bench of branch commit bacae44 | runs; run record 35 |
| short frames on every channel | data on every request where the full-rate rule allows no idle result | `short_frames` passes in so_func38, `short_frames_full` (65-byte frames on 384 channels) and `shortest_frames` (9 to 16 bytes on 384 channels, at 607 and 800 cycles) at seeds 1 to 3; missed: frames of 7 to 16 bytes on 512 channels give idle results at 700 and 800 cycles, and frames of one slot word need more reads outstanding than the read FIFO holds (scratch runs, run record 35) | so_func38; runs |
| held-back frame starts and drops | within CHANNELS x 25 cycles (interface) | `fetch_waits` passes at seeds 1 to 3 (1 to 60 on a408cca, the longest counted wait 994 cycles against 9,600); under this load `axi_rready` is 0 for about 89% of the watched time, which the bound leaves out, so the count tests the sweep only in the rest | runs |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items; missed: 41 s of CPU for the twelve runs in so_func38 (three threads, beside the flow), 50 s in so_func37 under a heavier load | so_func38; so_func37 |
| coverage, lines and branches | at least 90% | 99.2% and 98.7% | so_func38 |
| mutants caught | 26 of 30, 14 of 20 in control | 90% (27 of 30), 85% in control (17 of 20); survivors 2, 21 and 27, and 99, 101 and 102 in control, of this draw | so_func38 |
| cells | about 50,000 | 138,929 after the flow's synthesis of d185e54 (engine 51,481, page table 14,463); 135,641 for c7db38a, 134,956 for 398c39f (lay1, 58% at placement), 136,321 for ac97f33 (r33), 121,662 for the RTL of the freeze | lay2 synthesis; lay1; r33; cand |
| outline | 4:1, 52% starting utilization, die at most 60,300 um2 | die 484.875 x 124.219 um (60,231 um2), core 480.816 x 119.880 um; 58% at placement and 63% after the tree (r33) | cand; r33 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | missed: -14.5 ps on 29 endpoints after repair at global route (lay1; +33.6 ps after the tree, -126.8 ps before repair); -594.2 ps before repair after the old 40 rounds (r33); -106.8 ps routed on 33 endpoints in the old floorplan (ra561026, no ECO) | lay1; r33; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +32.0 ps after repair at global route (lay1; +45.6 ps after the tree) | lay1 |
| hold (FF, 8 ps uncertainty) | 0 ps | +3.0 ps core and +4.0 ps fabric after repair at global route, +3.8 ps after the tree (lay1); -10.2 ps routed on 27 endpoints, SI pins (ra561026) | lay1; so_ra561026 |
| routing overflow | 0 at the first global route | missed: 354 after 10 rounds in lay1, all horizontal, in gcell columns at x = 164 to 175 um; 12 after 10 rounds on the tree of r33 with the same reserve; 26 after the old 40 rounds in r33 | lay1; run record 34 |
| hold buffers on scan inputs | under 1,000 | 985 in the scan-input pass after the tree (762 in the functional pass) in lay1; 951 (723) in r33 | lay1; r33 |
| clock-gate instances and clones | under 3% of cells | 1,889 gates split into 8,817 clones after the tree, about 8% of the cells with the gates; packing each gate's flops gave 3,097 but overflowed 17,731 times (fp2) | bkw128; run record 23 |
| nets over each macro column | under 70% of its tracks | 1,142 nets over `u_fb1` and `u_seg0` (47.8% of 2,387) and 600 over `u_seg1` and `u_seg2` (25.1%) after placement | lay1 |
| routing violations | 0 | 113,763 after the first router round of lay1 (1 h 30 min, 45.9 GB; 25,776 of them end-of-line keep-out on M2), stopped there; 1,546 router violations with 338 shorts at sign-off in the old floorplan | lay1; so_ra561026 |
| units in their regions | every unit cell in its column | missed (`check-regions` fails): 4,950 of 6,356 host cells, 20,846 of 91,505 channel cells, 6,818 of 15,922 cells of half A's block and 7,916 of 8,373 of half B's outside their columns | r33 |
| SLVT share of instances, flops LVT | at most 32%, every flop LVT | 11.6% (15,544 of 134,277), every sequential cell and clock gate LVT (`check-slvt` passes) | ra561026 |
| clock insertion at SS | 450 ps core, 150 ps fabric (plan) | 454 to 593 ps core and 175 to 227 ps fabric after the tree, placement estimate (`check-skew` fails); 634 ps and 275 ps on the routed old floorplan | tree of c4fcbc2; ra561026 |
| port-register skew (sign-off) | 62.5 ps core, 50 ps fabric at SS | 60.9 ps and 49.5 ps | so_ra561026 |
| clock-pin slew | at most 60 ps | 54.8 ps at the worst pin | so_ra561026 |
| gate-level runs | all pass | 24 of 24 (synthesized and final netlist, three random starts and all ones) | so_ra561026 |
| LVS | clean | 138 shorts, VDD to VSS among them | so_ra561026 |
| scan shift through every chain | all chains | 16 chains, 33,900 flops, 5,390 shift cycles on the tree netlist of m30 (`check-scan` passes); 16 chains, 30,151 flops on the routed old floorplan | m30; ra561026 |
| control outputs known after reset (four-state) | all | 139 bits known from cycle 4 of reset on the tree netlist of m30 (`check-xprop` passes) | m30; ra561026 |
| sign-off electrical | no miss | 1,309 slew misses at SS (worst 537.5 ps); 16 scan ports without a buffer | so_ra561026 |
| constraints, exceptions, crossings | sign-off | sdc, constrained, exceptions and crossings pass | so_ra561026 |
| power | within the limits | 72.4 mW, passes | so_ra561026 |
| static IR drop per rail (sign-off, at the bump sites) | at most 3% | 14.98 mV (2.38%), passes | so_ra561026 |
| final netlist against the RTL | match | passes | so_ra561026 |
| DRC | clean | 6 of 9 rule items fail (34 markers on 128 of 637 windows) | so_ra561026 |

### RTL freeze

The RTL was frozen at commit 48acbf6. For port defects that directed tests
show, the descriptor engine changed after it (commits 20d3100, 38384a6,
cadfddc, 175e726, b353e87, 6828f7b, 77824ba, f4623b7, 38ca728, bacae44,
e3f24ee, 0fdd2a4 and b9ad8d1), and so did the refill and context admission (commits
f31497d, 3a0a58f, 0a9ff72, 4270e95 and 9327897), and the slot reader and
page table for the frame start hold (5bbf3d5 and b9ad8d1); the run records 28 to 35 give
the reasons. The slot reader's blocks (ac97f33) change its structure for the
global route, not its function. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Gate-level
runs and equivalence have not run on the present RTL, and the scan shift and
four-state checks last passed on the tree netlist of a408cca (m30). The
layout scripts need no ECO or patch for the change, since no routed layout
of the RTL before it exists: the next build runs from synthesis.

### Closed

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`, with the second copy and the floorplan),
  integration notes and the own checks (`doc/checks.rst`).
* Reference model and two Murphi models, with the second copy, urgent
  copies, abort markers and the depth-1 fetch level in the pipeline model
  (`doc/models.rst`). No model has the engine's sweep, the owed records,
  the frame start hold, the second page of a depth-1 channel or the kept
  pages of a deeper channel with trigger 3.
* Full RTL at full size with all eight macros. The port defects that are
  still open are listed under Open.
* Bench and coverage pass. The testbench's directed tests outside the
  twelve sign-off runs include one that fails on the present RTL
  (`class_row_64_depth`, see Open).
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

* Port defects left (`signoff/pending`, run record 35):
  * the 64-channel row gives idle results when every channel reaches a
    4 KB cut behind a short last page at once (`class_row_64_depth` fails
    at seeds 1 to 10): the engine fetches a deeper channel's boundary reads
    about 2,900 cycles before the frame's end, where 1,465 would do, so the
    channels hold more pages than `DEEP_LIMIT` leaves them; a fetch trigger
    on the words staged ahead of a read is needed, and was not built;
  * frames of 7 to 16 bytes on 512 channels give idle results at 700 and
    800 cycles of host latency, and frames of one slot word need more reads
    outstanding than the read FIFO holds (scratch runs, no test at 512
    channels);
  * one idle result that the copy-loop count still allows after a one-word
    last row with three channels at the limit and empty calendar slots,
    which no test builds.
* No routed build of the present RTL, and no sign-off run of it. lay2 (the
  present RTL) was in its placement at this landing. The new global-route
  stage took lay1 (the last landing's RTL) to -14.5 ps of core setup on 29
  endpoints after repair, short of the +30 ps goal, with 354 overflows; the
  detailed router's first round on it left 113,763 violations and was then
  stopped.
* A build to global route takes about two hours on 8 threads (lay1:
  synthesis 14 minutes, floorplan and placement 40, tree 17, global route
  with repair 44), and the router's first round 90 minutes, so a clean
  `make signoff` does not fit in an eight-hour working day. The router's peak
  memory (45.9 GB in lay1, 47.8 GB in bkw128) is over the goal of 40 GB
  without swap, and the ECO stage has not run on this floorplan.
* The detailed route of bkw128 left 120,447, 34,991 and 31,150 violations
  after its first three rounds; the old floorplan's first three rounds left
  111,058, 35,646 and 32,782. No later round has run on the new global
  route.
* Clock-gate clones are about 8% of the cells against 3%; packing each
  gate's flops cost more wire than it saved (run record 23).
* The strip blockage makes the slot reader stand on both sides of the
  `u_fb1` and `u_seg0` column, so 1,142 nets cross it in lay1 (47.8% of its
  upper-bound track count), most of them the refill's `segment_free` and
  `segment_empty` inputs.
* The region widths, macro origins and pin places follow the cell areas of
  each run; they are to be fixed in the scripts at first sign-off (review
  finding F5), and the clock wire estimate on M5 alone (F10) is open; it
  is in effect only from commit c4fcbc2 on.
* Detailed route, ECO memory, drc, lvs, slack, electrical and check-skew
  stay open as in `signoff/pending`, from the last routed build (old
  floorplan); check-regions fails on the placement of r33 with the
  figures in the table.
* Bench time: the twelve sign-off runs took 41 s of CPU in so_func38 and
  50 s in so_func37, beside the flow, against the goal of 40 s. The new
  phases of `core_reset` and `limit` added about 6 s in runs side by side
  under the same load; the twelve were not timed on an idle machine.
* Surviving mutants (so_func38, the draw of the present RTL), with no
  better test yet: 2 keeps the refill's urgent flag at admission, 21 holds
  the refill's S3 end of a copy at 1, 27 inverts one channel's dropping
  flag as the engine reads it in S1, 99 is a page decode bit of the
  frame-buffer writer, 101 keeps page 106's start mark from being written,
  and 102 holds the refill's `f1_end` at 0 where F1 is freed. The new first
  phase of `limit` caught the `f1_end` fault on the RTL of 398c39f, but not
  on the present RTL, whose timing differs. For the faults of 2, 21 and 99
  no input was found that breaks a port rule.
* The fabric reset section of the interface does not name the few core
  cycles in which the core side has not yet seen a fabric reset. The RTL
  loses every read decided before it has seen the reset, which the section
  allows for reads decided before the reset.
* Only a channel whose previous word came at most eight cycles before is
  urgent, so a channel requested a little below the per-channel limit gets
  plain copies only. A window of four channels at gaps drawn from 8 to 12
  cycles passes at seeds 1 to 20, but no bound for plain copies is derived.
* `make model` does not pass on the present models (commit 5288bbe, three
  threads): the pipeline model now takes the urgent mark of a word as an
  input, to cover the RTL's window of 2 to 8 cycles, and `pipeline` ran
  into its 300 s limit after 9.3 million states, while `pipeline_stop`
  fails the new invariant that a request with a copy of its channel in
  flight is urgent, because the model's pick reads the flag after a `STOP`
  of the same cycle has cleared it (a fault of the model). `staging` and
  `pipeline_marker` pass. The mutants that the list expects to pass were
  not run.
* The copy-loop count (`model/copy_loop_bound.py`) covers four channels at
  the per-channel limit in any placement of groups inside a frame (at most 21
  cycles) and after a two-word last row (15). A refill is admitted behind a
  write-back of its own channel, so an admission wait is at most 1 cycle,
  and after a one-word last row the next frame's first row is staged within
  the 15 cycles that it needs, with four channels at the limit and with two
  and empty calendar slots. With three channels at the limit and empty slots
  it can take up to 17 cycles, and no test builds that case. The bound of 1
  cycle for a forced write-back of another channel rests on the
  specification's argument, not on the count. The pipeline model still
  starts F1 only while F2 is empty.
* The fetch-wait bound of the interface rests on runs, not on a proof: a
  promoted fetch waits for a FIFO entry for as long as no read ends.
* The testbench's host answers each read one fabric cycle later than the
  latency it is set to, by the interface's definition of host latency. A
  trial host without that cycle, outside the repository, made
  `short_frames` fail at 18 of 20 seeds with aborts (channel 224, seed 1,
  word 4 of frame 0); not diagnosed.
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
* Link records cost a host round trip. The interface allows any channel
  to run dry for at most 820 cycles a link record between two frames, and
  the testbench checks every idle result between frames against that bound.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; `make stage-NAME` redoes one stage of the stock flow on the databases in place; `make stage-grt GRT_RESUME=1` reads back the route that the last global route wrote after its rounds and runs only its repair |
| `make checks`, `make check-scan` and the other `check-*` | the own checks (`doc/checks.rst`) |
| `make kit-update` | the kit of the late kit update into `build/kit` for the ECO (Liberty without the banned cells at SS, TT and FF, a replacement for each banned cell, scaled layer RC and extraction rules); `make check-kit-netlist` and `make check-kit-rc` check a netlist and the written kit (`doc/checks.rst`) |
| `make kit-eco` | the late kit update ECO on the first sign-off database, into variant `kit_eco`: banned cells replaced, repair with the updated kit, route of the touched nets, fill, final views and GDS (`flow/kit_eco.mk`); tried only on the flow's gcd example so far (`runs/26_kit_eco_mechanics.rst`) |
| `make eco-signoff` | `make signoff`, then `make kit-eco`, `signoff run signoff/kemi_txbm_eco.toml --record`, `check-kit-macros` and `check-kit-netlist` on the ECO's netlist |
| `make eco` | the ECO stage alone on the routed database in place, in three processes (clock drivers and extraction, repair, route of the touched nets); `make route` ends with it (run once, on ra561026, in one process before the route, where its route outgrew the memory) |
| `make handoff` | the hand-off views into `build/handoff` |
| `make model` | the reference model's checks and both Murphi models (outside CI, about 50 minutes on three threads; it does not pass at present, see Open) |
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

# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of run m32 (the RTL of commit
3a0a58f, before this landing's mends, flow of commit 0642159, in the floorplan drawn from the measured connections; macros hatched, cells coloured by unit: engine cyan, host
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

* the function checks and bench seeds of the present RTL (commit 8438930;
  so_func33 and the seeds of `runs/31_owed_records_and_start_hold.rst`);
* the flow of the RTL of 3a0a58f (the RTL before this landing's mends) to
  the clock tree (m32, commit 0642159) and its global route with the
  committed flow (m32g, commit cb1048b), of a408cca to the tree (m30) and to
  a global route with a smaller reserve on M5 to M7 (m31), and of commit
  96e939e to global route (m29);
* the flow of fe39525 (RTL of the freeze, 48acbf6): the tree and global
  route e4 and before it e0 and e1 (`runs/27_router_layers.rst`);
* the flow to global route of bkw128 and cand (run records 23 and 25);
* the clean `make signoff` of commit a561026 (RTL 4ba4517, old floorplan;
  ra561026 and its sign-off run so_ra561026,
  `runs/16_idle_bench_and_release.rst`), where a figure has not been measured
  again.

Changes since the last landing (`runs/31_owed_records_and_start_hold.rst`):

* **Frame-end stop.** Fetching no longer stops when frame ends outstanding
  and records waiting reach a limit. A landing that finds no record entry
  sets its channel's owed flag, and the channel posts its `FRAME_DONE` at its
  next pick before it reads again. 65-byte frames on every channel now get
  data on every request.
* **Lost bit.** Only a landed read with a failed beat marks its frame lost,
  so a second lost read of a frame that was already skipped no longer marks
  the next frame.
* **First frame.** The first frame after `SETUP` is held on the slot
  interface until its last read has landed, no read of the channel is in
  flight or half the depth has landed, so a second read that comes several
  hundred cycles after the first no longer gives an abort at word 16.
* **Refill.** A refill group can take a second urgent grant while one is on
  its way, and urgent copies at a frame's ends take F1 ahead of other urgent
  copies.
* **Class table.** The row for 32 channels is now 0x0000_0204 with
  `DEEP_LIMIT` 96.
* **Documents.** The full-rate rule holds for each channel, every channel has
  the link allowance, and the first request after a restart may get the new
  chain's data.
* **Testbench.** Six directed tests (`short_frames_full`, `lost_twice_reset`,
  `lost_twice_error`, `limit_first_frame`, `limit_one_group`,
  `class_row_32_cut`), and the link allowance for depth-1 channels.
* **Layout.** The committed flow's global route of m32's tree (m32g) left
  6,340 overflows, almost all at the slot reader's middle column. Fencing the
  reader's halves diverged (f1), and moving their entries into the halves
  made the first route ten times worse (e1).

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90, a561026, 9a69a3c, cdb4a4d, ac8f1dd, fe39525, 96e939e,
b60db9a and cb1048b. On the present RTL, `make early` (the flow part of
`make ci`: synthesis to global placement, its checks and `signoff run
--early`) passed in a clean clone of 20aff7c (the present RTL), and the function part
passed as so_func33 on commit 8438930 in the working tree. The commits
after it change documents, run records and `signoff/pending`, which CI does
not run.

In the table, "so_func33" is `signoff run --only
lock,design,bench,coverage,mutants` on commit 8438930 and "so_func32" the
same on dca5bed; "seeds" are the bench runs of
`runs/31_owed_records_and_start_hold.rst` on the present RTL (commit
20aff7c, with the testbench of 8438930 or, where a row says so, of c70e573); "m32" is `make cts` of 0642159,
"m32g" `make stage-grt` of cb1048b on m32's tree, "ci34" `make early` of 20aff7c in a clean clone (4 threads), "m30" `make cts` of
a408cca, "m31" `make stage-grt` on m30's tree with the reserve of e148f05,
and "m29" `make cts` and `make stage-grt` of 96e939e, 8 threads; "e4" is
the tree and global route of fe39525; "cand" is `make cts` and `make
stage-grt` of commit d09ffe1 (RTL 48acbf6); "bkw128" is the placement with
the strip blockage and the tree and global route of commit f081fd7;
"ra561026" is the last routed flow run (old floorplan) and "so_ra561026"
its sign-off run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | so_func33; seeds at 1 to 10 (testbench of c70e573) |
| underruns in the sustained workload | 0 | 0 (18 pages at the peak at 800 cycles of host latency) | so_func33; seeds at 1 to 10 (testbench of c70e573) |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run |
| per-channel limit under full load | no idle result or underrun where the full-rate rule allows none | `limit`, `limit_fixed` and `limit_drawn` (channels in 1, 2 and 4 groups) pass at seeds 1 to 5 (testbench of c70e573), `limit_first_frame` (a channel set up under load) at 1 to 10, `stalled_channels` at 1 to 10; missed: `limit_one_group` (one-word last rows on all four channels at once) fails at 7 of seeds 1 to 10 with the four channels in two groups, 1 of 10 in four groups and none of 10 in one group, with idle results 8 cycles after a one-word last row and, at two seeds, an abort at word 2 | seeds |
| class table rows on the RTL | no idle result or underrun beyond the rule's allowance | on 38ca728 the row for 128 channels (0x0000_3001) passes at seeds 1 to 20 and in 60 of 60 runs at fixed latencies of 400 to 800 cycles, and the rows for 256, 64, 32, 16, 8 and 4 channels and `class_row_32_cut` at seeds 1 to 5, with a copy of the testbench whose depth and trigger checks allow the second page of a depth-1 channel with trigger 3; the 512-channel row last ran on 3a0a58f (10 of 10), and its class is not changed by 38ca728 | seeds |
| short frames on every channel | data on every request where the full-rate rule allows no idle result | `short_frames` passes at seeds 1 to 10, and `short_frames_full` (65-byte frames on 384 channels, reads after 749 or 764 cycles) at 1 to 10; missed: frames of 9 to 16 bytes on 384 channels give idle results (scratch runs) | seeds; run record 31 |
| held-back frame starts and drops | within CHANNELS x 25 cycles (interface) | `fetch_waits` passes at seeds 1 to 10 (1 to 60 on a408cca, the longest counted wait 994 cycles against 9,600); under this load `axi_rready` is 0 for about 89% of the watched time, which the bound leaves out, so the count tests the sweep only in the rest | seeds |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items; 27.7 s of CPU for the twelve runs (so_func33; 32.4 s in so_func32 beside the flow) | so_func33 |
| coverage, lines and branches | at least 90% | 99.2% and 98.8% | so_func33 |
| mutants caught | 26 of 30, 14 of 20 in control | 86.7% (26 of 30), 75% in control (15 of 20); survivors 2, 19, 31 and 32, and 98, 101, 105, 106 and 109 in control, of this draw | so_func33 |
| cells | about 50,000 | 134,787 after the flow's synthesis of the present RTL (CI variant of `make early`, 20aff7c, 57.8% at the floorplan); 130,598 for 3a0a58f (m32), 121,662 for the RTL of the freeze | ci34; m32; cand |
| outline | 4:1, 52% starting utilization, die at most 60,300 um2 | die 484.875 x 124.219 um (60,231 um2), core 480.816 x 119.880 um; 61% at placement (m32) | cand; m32 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +30.4 ps after the tree (m32), +29.9 ps (m30); -1,402.2 ps before repair at the global route of m31 (6,944 overflows); -12.6 ps on 2 endpoints after repair at global route of the freeze's RTL (e4); -106.8 ps routed on 33 endpoints in the old floorplan (ra561026, no ECO) | m32; m30; m31; e4; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +32.4 ps after the tree (m32), +36.3 ps (m30); +40.3 ps at global route (e4) | m32; m30; e4 |
| hold (FF, 8 ps uncertainty) | 0 ps | +3.9 ps after the tree (m32), +3.1 ps (m30); -20.9 ps on 3 endpoints at global route (e4); -10.2 ps routed on 27 endpoints, SI pins (ra561026) | m32; m30; e4; so_ra561026 |
| routing overflow | 0 at the first global route | missed: 6,340 after 40 rounds in m32g (the committed flow on the tree of 3a0a58f; 5,947 of them at x = 400 to 460 um), 6,944 in m31 with a smaller reserve on M5 to M7, 314 in m29, against 0 in e4; no global route of the present RTL | m32g; m31; m29; e4 |
| hold buffers on scan inputs | under 1,000 | missed: 1,104 in the scan-input pass after the tree (687 in the functional pass) in m32, 1,101 (422) in m30; 769 in the tree of c4fcbc2 | m32; m30; tree of c4fcbc2 |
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
cadfddc, 175e726, b353e87, 6828f7b, 77824ba and f4623b7), and so did the
refill and context admission (commits f31497d, 3a0a58f, 0a9ff72 and
4270e95), and the slot reader and page table for the frame start hold
(5bbf3d5); the run records 28 to 31 give the reasons. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. The present RTL has been through the flow only in CI's variant, to global
placement (ci34); the last tree and global route are of the RTL of 3a0a58f
(m32, m32g), and gate-level runs and equivalence have not run on it. The scan shift and
four-state checks passed on the tree netlist of a408cca (m30). The layout
scripts need no ECO or patch for the change, since no routed layout of the
RTL before it exists: the next build runs from synthesis.

### Closed

* Port specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`, with the second copy and the floorplan),
  integration notes and the own checks (`doc/checks.rst`).
* Reference model and two Murphi models, with the second copy, urgent
  copies, abort markers and the depth-1 fetch level in the pipeline model
  (`doc/models.rst`). No model has the engine's sweep, the owed records or
  the frame start hold.
* Full RTL at full size with all eight macros. The per-channel limit holds
  under full load in the runs of the table, except after a frame's one-word
  last row (Open).
* Bench and coverage pass; the bench covers the weaknesses listed at the last
  landing (abort marker against the slot read, fetch decided before a
  fabric reset, the depth-1 first fetch).
* Bench time: 27.7 s of RTL simulation for the twelve runs (so_func33).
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

* Port defects left (tests listed as misses, outside the twelve sign-off
  runs, `signoff/pending`): the testbench's depth and trigger checks do
  not yet allow the second page that a depth-1 channel with trigger 3 may
  take (interface, section AXI4 read master), so on 38ca728 `landing`
  (seeds 1 to 3), `fetch_waits` (2 of seeds 1 to 3) and `class_row_128`
  fail on those checks alone, the last with data on every request; frames
  of 9 to 16 bytes on 384 channels, which the start limit
  and the length queue hold below the frame starts outstanding that they need
  (scratch runs only, no test in the testbench); and an idle result after a
  frame's one-word last row with four channels at the per-channel limit
  (`limit_one_group`, 8 of 30
  runs fail). Deep channels dropped from the calendar
  (`deep_dropped`) pass at seed 1 on the present RTL.
* No routed build of the present RTL or floorplan, and no sign-off run of
  them. The goal before detailed routing (no overflow, hold met, setup at
  least +30 ps) is missed for overflow in every global route since the
  freeze: 314 after 40 rounds in m29, 6,944 in m31 (the smaller reserve on
  M5 to M7, taken back) and 6,340 in m32g (the committed flow on the tree of
  3a0a58f, core setup -1,125.2 ps before repair). In m32g 5,947 of them lie
  at x = 400 to 460 um, over and below `u_seg1` and `u_seg2` and in half B,
  where the slot reader's cells stand on both sides of its middle column and
  the slot pins lie under it. The entries of both halves spread over both
  sides, since nothing ties an entry to its segment macros; fencing the
  halves made the global placement diverge (f1), and moving the entries into
  their halves made the first route ten times worse (e1). The remedy lies in
  the slot reader's structure or the plan's floorplan.
* A full build to global route takes three to five hours on this machine
  (synthesis 20 minutes, placement 25, tree 15, the global route's 40 rounds
  112 minutes in e1 and 3 h 49 min in m31, and its repair 25), and the
  router's first round 70 minutes, so a clean `make signoff` does not fit
  in one working session. The router's peak memory (45.3 GB in e1, 47.8 GB
  in bkw128) is over the goal of 40 GB without swap, and the ECO stage has
  not run on this floorplan.
* The detailed route of bkw128 left 120,447, 34,991 and 31,150 violations
  after its first three rounds (45, 58 and 47 minutes) before the last
  landing stopped it; the old floorplan's first three rounds left 111,058,
  35,646 and 32,782.
* Clock-gate clones are about 8% of the cells against 3%; packing each
  gate's flops cost more wire than it saved (run record 23).
* Hold buffers on scan inputs: 1,104 after the tree (m32) against the goal
  of 1,000.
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
* Surviving mutants (so_func33, the draw of the present RTL), with no
  better test yet: 2 keeps the refill's urgent flag at admission, 19 holds
  the refill's S3 end of a copy at 1, 31 and 106 are page decode bits of the
  frame-buffer writer, 32 takes the engine's hold write on every state
  write, 98 is the drain's wait for a fetch in S2, 101 reads the fresh flag
  as 1 (every frame held, which `class_row_64` catches but the twelve
  sign-off runs do not), 105 clears one entry's held bit on every cycle, and
  109 inverts the reader's open bit in the data decision
  (`runs/31_owed_records_and_start_hold.rst`).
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
  the per-channel limit in any placement of groups inside a frame (at most 22
  cycles) and after a two-word last row (16). After a one-word last row the
  next frame's first row is staged within the 15 cycles that it needs when
  every admission wait is at most 1 cycle; at 2 cycles it can take 16. With
  two or three channels at the limit and empty slots in the calendar it can
  take up to 17 cycles at waits of 1 and 18 at 2. `limit_one_group` passes
  at seeds 1 to 10 in one, two and four groups, but no test builds those
  worst cases. The pipeline model still starts F1 only while F2 is empty.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow`; `make stage-NAME` redoes one stage of the stock flow on the databases in place |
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

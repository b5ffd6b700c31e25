# Kemi-TXBM

Kemi-TXBM is the transmit buffer manager of one 20 Gb/s line group of a WAN
controller. It walks each channel's chain of frame records in host memory
through an AXI4 read master (128-bit data, 40-bit address), stages the frames
in a shared frame buffer of 128 pages, refills a two-row segment per channel
in round-robin order, and answers the framer's slot requests with one 64-bit
word five cycles after each request. It is implemented flat as `kemi_txbm` on
ASAP7 at 800 MHz with eight SRAM macros, and built with CHANNELS = 384.

![Placed layout](doc/kemi_txbm_place.png)

The picture is the detailed placement of runs lay2 and lay3 (commit
d185e54, the RTL before this landing's mends), in the floorplan drawn from the measured connections;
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

**Not signed off (SIGNOFF OPEN).** The last finished layout is still
ra561026, the clean `make signoff` of commit a561026 (RTL of commit 4ba4517,
old floorplan), with its sign-off misses. It has none of the port mends
made after the RTL freeze (listed under RTL freeze). The newest build, lay3,
is of commit d185e54, whose RTL has the mends up to the frame start mark
but not those of this landing (the hold of a frame start with no read in
flight, the context admission, the plain load, the 4 KB cut wait and the
start limit). lay3 reached the detailed router, whose first round left
142,242 violations, and whose second round was still running at this
landing. The figures come from these sources,
each named in the table:

* the function checks and bench runs of the present RTL and testbench
  (commit 4775be7; so_func40 and the runs of
  `runs/36_layout_of_the_frame_start_rtl.rst`);
* lay3, the flow of commit d185e54 with the global-route stage of commit
  50023c2, through the global route and into the detailed route (run record
  36), and lay1, the RTL of 398c39f with the stage of commit 141f7ed (run
  record 34);
* the flow of commit ac97f33 to the clock tree and through the 40 rounds of
  its global route (r33), and of earlier RTL: 3a0a58f (m32, m32g), a408cca
  (m30, m31), 96e939e (m29), fe39525 (e4, RTL of the freeze), and the
  placements bkw128 and cand (run records 23 and 25);
* the clean `make signoff` of commit a561026 (RTL 4ba4517, old floorplan;
  ra561026 and its sign-off run so_ra561026,
  `runs/16_idle_bench_and_release.rst`), where a figure has not been measured
  again.

Changes since the last landing (run record 36):

* **Global route.** After the repair and its incremental route, the stage
  estimates again and, at most twice, repairs and reroutes the changed nets
  again. In lay3 this took core setup from -155.9 ps after the first pass to
  -67.8 ps on 4 endpoints at the end of the stage, with hold at +1.8 ps. The
  passes do not converge, since each incremental route moves other nets.
* **Frame start hold.** Each page keeps how much of its frame had landed up
  to it, and the hold of a frame start is set and kept only while a later
  read of the channel is in flight (`start_no_read`).
* **Context admission.** A refill is admitted behind a write-back of its own
  channel, taking the word from the bank's post register, so an admission
  waits at most 1 cycle.
* **Refill.** A plain load leaves out a channel that its word of the cycle
  or the cycle before makes urgent. This mends an abort at word 4 of a frame
  behind a link record at the per-channel limit (`limit_one_word_ends`).
* **Engine.** On a channel of depth 3 or more with trigger 3, a read that
  ends at a 4 KB boundary waits until at most 12 words are staged ahead of
  it. The start limit is 254 less a reserve of at most 30, which counts only
  frames that can claim it, so frames of one read may fill 254 entries.
* **Testbench.** Directed tests `limit_one_word_ends`, `start_no_read` and
  `shortest_frames_512` (on a 512-channel bench).

CI (`.ci/run`, which calls `make ci`) passed on the landings of commits
d0d1a9a, 1845f90, a561026, 9a69a3c, cdb4a4d, ac8f1dd, fe39525, 96e939e,
b60db9a, cb1048b, de13ee2, 398c39f and c939ed3. On the present RTL and
testbench the function part passed as so_func40 in the working tree, and
the flow part (`make early`) in a clean clone of 4775be7 as ci40 (140,528
cells, 59.2% at the floorplan). The commits after 4775be7 change documents and run records
only.

In the table, "so_func40" is `signoff run --only
lock,design,bench,coverage,mutants` on commit 4775be7, and "so_func38" and
"so_func37" the same on d185e54 and c7db38a; "runs" are the bench runs of
run record 36 on branch commits 49c82c2 (engine) and a65eb73 (refill) and
on 4775be7; "lay3" is `make cts`, `make stage-grt` and `make
stage-5_2_route` of d185e54 with the flow of 50023c2, 10 threads; "lay1" is
`make cts` and `make stage-grt` of 398c39f with the flow of 141f7ed, 8
threads, and one round of `make stage-5_2_route`; "ci40" is `make early`
of 4775be7 in a clean clone; "r33" is `make place`, `make cts` and `make
stage-grt` of ac97f33; "m32" is `make cts` of 0642159 and "m32g" `make
stage-grt` of cb1048b on its tree; "e4" is the tree and global route of
fe39525; "cand" is `make cts` and `make stage-grt` of d09ffe1 (RTL
48acbf6); "bkw128" is the placement with the strip blockage and the tree
and global route of f081fd7; "ra561026" is the last routed flow run (old
floorplan) and "so_ra561026" its sign-off run.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles a slot word, sustained workload | at most 2.0 | 2.0 (5,000 words in a window of 10,000 cycles, no idle result) | so_func40 |
| underruns in the sustained workload | 0 | 0 (8 pages at the peak at 800 cycles of host latency) | so_func40 |
| slot latency | at most 6 cycles | 5 cycles, checked on every request | every bench run |
| per-channel limit under full load | no idle result or underrun where the full-rate rule allows none | `limit` passes in so_func40; `limit_one_word_ends` (four channels, equal frames with one-word last rows, a link record before every tenth frame) passes at seeds 1 to 64 on a65eb73 and gave an abort behind a link record at seed 2 of 1 to 64 on c939ed3; `limit_one_group` in one, two and four groups, `limit_first_frame`, `limit_fixed`, `limit_drawn` and `link_dry_start` pass at seeds 1 to 10 on a65eb73; on 4775be7 `limit_one_word_ends` passes at seeds 1 to 10, `limit_one_group`, `limit_first_frame` and `link_dry_start` at seeds 1 to 3, and `limit_fixed` and `limit_drawn` at seed 1; the idle result of a one-word last row behind an admission wait of 2 cycles was not built by any run, and with three channels at the limit and empty calendar slots the copy-loop count still allows one idle result, which no test builds | so_func40; runs |
| class table rows on the RTL | no idle result or underrun beyond the rule's allowance | the rows for 256, 128, 32, 32 with cuts, 16, 8 and 4 channels, and for 64 channels (0x0000_3204, `DEEP_LIMIT` 96) in `class_row_64` and `class_row_64_cut`, pass at seeds 1 to 10 on 49c82c2, and `class_row_512` at seeds 1 to 3 on a 512-channel bench; missed: `class_row_64_depth` (every channel at a 4 KB cut behind a short last page at once) gives 37 to 63 idle results at seeds 1 to 10 on 49c82c2 (67 to 80 on c939ed3); on 4775be7 every other row passes at seed 1 (the 64-channel rows at seeds 1 to 3), and `class_row_64_depth` gives 53 to 55 idle results at seeds 1 to 3 | runs; run record 36 |
| short frames on every channel | data on every request where the full-rate rule allows no idle result | `short_frames` passes in so_func40, `short_frames_full` (65-byte frames on 384 channels) and `shortest_frames` (9 to 16 bytes on 384 channels) at seeds 1 to 3 on 49c82c2; `shortest_frames_512` (7 to 16 bytes on 512 channels) passes at 662, 700 and 727 cycles of host latency (seeds 1 to 3 each); missed: it gives two idle results at 3 of seeds 1 to 5 at 760 cycles (6 of 6 fail on c939ed3) and idle results at seeds 1 to 3 at 800, where one-read frames need more than the 256 reads outstanding that the interface allows; on 4775be7 `shortest_frames_512` passes at 700 cycles (seeds 1 to 3) and gives two idle results at seeds 2 and 3 of 1 to 3 at 760, `shortest_frames` and `short_frames_full` pass at seeds 1 to 3, and `class_row_512` at seeds 1 to 3 | runs; run record 36 |
| held-back frame starts and drops | within CHANNELS x 25 cycles (interface); a frame start held only while a later read of its channel is in flight (units document) | `fetch_waits` passes at seeds 1 to 3 on 49c82c2 (1 to 60 on a408cca, the longest counted wait 994 cycles against 9,600); under this load `axi_rready` is 0 for about 89% of the watched time, which the bound leaves out, so the count tests the sweep only in the rest; `start_no_read` (16 channels at `DEEP_LIMIT` 14, a link record after every frame) passes at seeds 1 to 10 on 49c82c2 and fails at 8 of 8 on c939ed3; on 4775be7 `start_no_read` passes at seeds 1 to 5 and `fetch_waits` at seeds 1 to 3 | runs |
| bench runs on RTL | all pass, under 40 s together | 16 of 16 items, 31.0 s of CPU for the twelve runs (three threads, beside the flow) | so_func40 |
| coverage, lines and branches | at least 90% | 99.2% and 98.7% | so_func40 |
| mutants caught | 26 of 30, 14 of 20 in control | 90% (27 of 30), 90% in control (18 of 20); survivors 2, 21 and 27, and 99 and 101 in control, of this draw | so_func40 |
| cells | about 50,000 | 140,528 after the CI variant's synthesis of 4775be7 (59.2% at the floorplan); 138,929 after the flow's synthesis of d185e54 (engine 51,481, page table 14,463); 121,662 for the RTL of the freeze | ci40; lay3; cand |
| outline | 4:1, 52% starting utilization, die at most 60,300 um2 | die 484.875 x 124.219 um (60,231 um2), core 480.816 x 119.880 um; 58% at placement and 63% after the tree (r33) | cand; r33 |
| core clock setup (SS, 5% OCV, 37 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | missed: -67.8 ps on 4 endpoints at the end of the global-route stage (lay3; +31.6 ps after the tree, -70.4 ps before repair, -155.9 ps after the first repair and its incremental route); -14.5 ps on 29 endpoints after repair at global route (lay1); -106.8 ps routed on 33 endpoints in the old floorplan (ra561026, no ECO) | lay3; lay1; so_ra561026 |
| fabric clock setup (SS, 5% OCV, 30 ps uncertainty) | 0 ps at sign-off, +30 ps at global route | +30.3 ps at the end of the global-route stage (lay3; +38.3 ps after the tree) | lay3 |
| hold (FF, 8 ps uncertainty) | 0 ps | +1.8 ps core and +4.4 ps fabric at the end of the global-route stage, +3.6 ps after the tree (lay3); -10.2 ps routed on 27 endpoints, SI pins (ra561026) | lay3; so_ra561026 |
| routing overflow | 0 at the first global route | missed: 254 after 10 rounds in lay3 (M2 75, M3 1, M4 75, M6 103); 354 in lay1; 12 after 10 rounds on the tree of r33 with the same reserve | lay3; lay1; run record 34 |
| hold buffers on scan inputs | under 1,000 | 985 in the scan-input pass after the tree (762 in the functional pass) in lay1; 951 (723) in r33 | lay1; r33 |
| clock-gate instances and clones | under 3% of cells | 1,889 gates split into 8,817 clones after the tree, about 8% of the cells with the gates; packing each gate's flops gave 3,097 but overflowed 17,731 times (fp2) | bkw128; run record 23 |
| nets over each macro column | under 70% of its tracks | 1,233 nets over `u_fb1` and `u_seg0` (51.7% of 2,387) and 709 over `u_seg1` and `u_seg2` (29.7%) after placement | lay3 |
| routing violations | 0 | 142,242 after the first router round of lay3 (1 h 33 min on 10 threads, 42.5 GB peak; 29,847 of them end-of-line keep-out on M2), with the second round still running at this landing; 113,763 after the first round of lay1; 1,546 router violations with 338 shorts at sign-off in the old floorplan | lay3; lay1; so_ra561026 |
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
e3f24ee, 0fdd2a4, b9ad8d1, baf61b2, f5f2d6c and 49c82c2), and so did the
refill and context admission (commits f31497d, 3a0a58f, 0a9ff72, 4270e95,
9327897, c8ce1f6 and a65eb73), and the slot reader and page table for the
frame start hold (5bbf3d5, b9ad8d1 and baf61b2); the run records 28 to 36
give the reasons. The slot reader's blocks (ac97f33) change its structure
for the global route, not its function. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
Gate-level runs and equivalence have not run on the present RTL, and the
scan shift and four-state checks last passed on the tree netlist of a408cca
(m30). The layout scripts need no ECO or patch for the change, since no
routed layout of the RTL after the freeze exists: the next build runs from
synthesis.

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

* Port defects left (`signoff/pending`, run record 36):
  * the 64-channel row gives idle results when every channel reaches a
    4 KB cut behind a short last page at once (`class_row_64_depth` fails
    at seeds 1 to 10, with 37 to 63 idle results): every channel then needs
    two or three pages beyond its first, where `DEEP_LIMIT` 96 gives 1.5 on
    average; the wait of a cut read for 12 staged words shortens that spell
    but does not remove it, and `DEEP_LIMIT` 127 passed 8 of 10 seeds, with
    no headroom left in the pool;
  * frames of 7 to 16 bytes on 512 channels give idle results at 760 and
    800 cycles of host latency (`shortest_frames_512`), where frames of one
    read need more reads outstanding than the 256 that the interface allows;
  * the idle result after a one-word last row of the defect report (an
    admission wait of 2 cycles) was never built by a run, and the copy-loop
    count still allows one idle result with three channels at the limit and
    empty calendar slots, which no test builds.
* No finished layout of the RTL after the freeze, and no sign-off run of it.
  lay3 (d185e54, without this landing's mends) ended its global route at
  -67.8 ps of core setup on 4 endpoints, short of the +30 ps goal, with 254
  overflows. The repair passes after the incremental route do not converge
  (-155.9, -42.7 and -67.8 ps), and the worst path carries two hold buffers
  of 112 and 142 ps. The first round of the detailed router left 142,242
  violations (113,763 in lay1), and the second was still running at this
  landing. The ECO stage, finish, GDS and the
  sign-off run have not run on this floorplan.
* A build to global route takes about 1 h 45 min on 10 threads (lay3:
  synthesis to the tree 43 minutes, global route with its repair passes 61),
  and the router's first round 1 h 33 min beside the bench builds, so a clean
  `make signoff` does not fit in an eight-hour working day. The router's
  peak memory (42.5 GB in lay3's first round, 45.9 GB in lay1) is over the
  goal of 40 GB without swap.
* Clock-gate clones are about 8% of the cells against 3%; packing each
  gate's flops cost more wire than it saved (run record 23).
* The strip blockage makes the slot reader stand on both sides of the
  `u_fb1` and `u_seg0` column, so 1,233 nets cross it in lay3 (51.7% of its
  upper-bound track count), most of them between the refill and the slot
  reader.
* The region widths, macro origins and pin places follow the cell areas of
  each run; they are to be fixed in the scripts at first sign-off (review
  finding F5), and the clock wire estimate on M5 alone (F10) is open; it
  is in effect only from commit c4fcbc2 on.
* Detailed route, ECO memory, drc, lvs, slack, electrical and check-skew
  stay open as in `signoff/pending`, from the last routed build (old
  floorplan); check-regions fails on the placement of r33 with the
  figures in the table.
* Surviving mutants (so_func40, the draw of the present RTL), with no
  better test yet: 2 keeps the refill's urgent flag at admission, 21 holds
  the refill's S3 end of a copy at 1, 27 inverts one channel's dropping
  flag as the engine reads it in S1, 99 is a page decode bit of the
  frame-buffer writer, and 101 keeps page 106's start mark from being
  written. For the faults of 2, 21 and 99 no input was found that breaks a
  port rule.
* `landing` fails its own aim check ("no failed beat landed in cycle N
  after its channel's request") at seeds 3 and 8 of 1 to 10 on a65eb73
  and on 4775be7, where c939ed3 passes all 10: the changed admission timing
  moves the phases of its sweep. It is a check of the stimulus, not of a port rule,
  and the test passes in so_func40.
* A second mend of the abort behind a link record (urgency counted from
  every decided request, idle results included) passed the two failing
  cases on a scratch bench built without C++ optimisation; it was not
  merged, since a65eb73 mends the same case.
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

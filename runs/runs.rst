Runs
====

One row for each run that decided something. Timing is at the SS corner
with 5% OCV and the limits' uncertainties, in ps. A dash means the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / fabric
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, CHANNELS 512 and 384
     - 1d107f3
     - synthesis (Yosys, unplaced)
     - -
     - -
     - -
     - -
     - -
     - 86,541 and 73,413 cells
     - 01_first_synthesis.rst
   * - bench2, function checks
     - a00d9e6
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 02_workload_throughput.rst
   * - place1, first placement
     - a00d9e6
     - detailed placement
     - +8.9 / +77.7
     - 0 / 0
     - -9.5 (ideal clocks)
     - -
     - -
     - 29,487 um2, 56%
     - 03_first_placement.rst
   * - place2, status halves by entry range
     - a00d9e6 RTL, 8ec6e3f flow
     - detailed placement
     - +0.1 / +139.9
     - 0 / 0
     - -9.8 (ideal clocks)
     - -
     - -
     - 55.6% of the core
     - 04_clock_tree.rst
   * - cts1, stock clock tree
     - a00d9e6 RTL
     - clock tree and repair
     - +14.5 / +99.8
     - 0 / 0
     - -107.0, 3,575 endpoints, 20,176 hold buffers
     - -
     - -
     - -
     - 04_clock_tree.rst
   * - cts8, gates split and sized, one register tree
     - a00d9e6 RTL, 8ec6e3f flow
     - clock tree and repair
     - +33.4 / +88.4
     - 0 / 0
     - -63.1, 593 endpoints, 725 hold buffers
     - -
     - -
     - 60.8% of the core
     - 04_clock_tree.rst
   * - route1, own global route
     - a00d9e6 RTL, flow of this commit
     - global route; detailed route stopped in its first round
     - -114.6 / +42.3
     - -37,305 / 0
     - -60.8, 690 endpoints
     - 177
     - 53,125 at 80% of the first round
     - -
     - 05_first_route.rst
   * - place3, cts9, route2, fences on all four regions
     - a871091 RTL, flow of the next commit
     - global route
     - +57.6 / +110.6 placed; +7.4 / +30.4 after the tree
     - 0 / 0
     - -92.2, 260 endpoints, 12,198 hold buffers
     - 671,995 (82% of tracks)
     - -
     - 4.7% more after hold repair
     - 06_fenced_placement.rst
   * - e1, e2, e4, keep0, fence trials
     - a871091 RTL
     - global placement (keep0 to legalization)
     - keep0 -16.8 / +25.9 placed
     - -
     - -
     - -
     - -
     - -
     - 06_fenced_placement.rst
   * - e3, no fences
     - a871091 RTL, flow of the next commit
     - global route
     - +79.4 / +58.8 placed; +32.1 / +31.0 after the tree; -217.9 / -19.3 at global route
     - -37,303 / -162 at global route
     - -105.6, 850 endpoints after the tree; -121.7, 1,170 at global route
     - 18,593 (42% of tracks)
     - -
     - -
     - 06_fenced_placement.rst
   * - func4, function checks
     - af11389
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - 88,510 cells (Yosys, flat)
     - 06_fenced_placement.rst, README
   * - place4, cts4, route4, status lookups, no fences
     - 15e096c RTL, flow of 113e557
     - global route (detailed route: see the record)
     - +53.7 / +36.4 placed; +30.0 / +32.7 after the tree; -72.6 / +4.9 at global route
     - -2,947 / 0 at global route
     - -147.1, 1,342 endpoints after the tree, 3,508 hold buffers; -116.0, 923 at global route
     - 5,462 (38% of tracks)
     - -
     - -
     - 07_status_lookups.rst
   * - fr4, host and reader fences
     - 15e096c RTL, flow of 113e557
     - detailed placement (global placement diverged)
     - +72.1 / +119.2 placed
     - 0 / 0
     - -9.1, 112 endpoints (ideal clocks)
     - -
     - -
     - -
     - 07_status_lookups.rst
   * - func_r3, mut1, function checks
     - 4ba4517
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - 114,205 cells after the flow's synthesis
     - 07_status_lookups.rst
   * - v4, status lookups and the new RTL, no fences
     - 4ba4517 RTL, flow of ab80a94
     - global route; detailed route started
     - +51.0 / +97.5 placed; +31.7 / +40.4 after the tree; -46.0 / +15.1 at global route
     - -533 / 0 at global route
     - -122.2, 187 endpoints after the tree, 14,847 hold buffers; -96.6, 162 at global route
     - 1,350 (40% of tracks)
     - -
     - -
     - 07_status_lookups.rst
   * - v4b, detailed route of v4, 20 rounds
     - 4ba4517 RTL, flow of ab80a94
     - detailed route, stopped at 20% of the second round
     - -
     - -
     - -
     - -
     - 108,315 after the first round
     - -
     - 08_first_detailed_route.rst
   * - v4c, detailed route of v4, two rounds, then fill, final stage and GDS
     - 4ba4517 RTL, flow of ab80a94
     - GDS (no ECO)
     - -148.1 / +26.0 routed and extracted
     - -4,643 / 0
     - -101.8, 175 core endpoints; -2.2, 7 fabric endpoints
     - -
     - 31,645 after the second round
     - 37,041 um2 of cells and macros, 64%
     - 08_first_detailed_route.rst
   * - v4g, global route of v4 with M2 0.55, M3 0.35, M4 to M7 0.2
     - 4ba4517 RTL, flow of ab80a94
     - global route
     - -77.2 / +10.2 at global route
     - -1,033 / 0
     - -96.1, 149 endpoints
     - 2,879
     - -
     - -
     - 08_first_detailed_route.rst
   * - func_r4, function checks with the new fabric_reset checks
     - 61a34db
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 08_first_detailed_route.rst
   * - v5, tree stage with scan-enable trees for the clones, design-rule repair and clock drivers pulled back, from the placement of v4
     - 4ba4517 RTL, flow of ee61978
     - global route
     - -159.8 / +14.2 at global route (+11.9 / +40.4 after the tree)
     - -2,308 / 0
     - -25.2, 75 endpoints (-60.5, 104 after the tree)
     - 1,745
     - -
     - -
     - 09_clean_build.rst
   * - v5b, global route of v5 with repair on the routed estimate
     - 4ba4517 RTL, flow of 129322e
     - global route
     - +30.2 / +33.8 at global route
     - 0 / 0
     - -7.8, 2 endpoints
     - 1,907 (separate global route of the final database)
     - -
     - -
     - 09_clean_build.rst
   * - v5c, tree stage of v5 with every clock gate moved to its flops, then the global route of v5b
     - 4ba4517 RTL, flow of 7ddcf88
     - global route
     - +16.7 / +33.8 at global route (+10.8 / +40.4 after the tree)
     - 0 / 0
     - -2.4, 2 endpoints (-70.7, 118 after the tree)
     - 1,916 before repair
     - -
     - -
     - 09_clean_build.rst
   * - r91396cc, clean build by make signoff, detailed router stopped after its first round; sign-off run so_clean
     - 91396cc (RTL 4ba4517)
     - GDS and the whole sign-off run (no ECO)
     - -148.1 / met, sign-off at SS
     - -4,645 / 0
     - -102.3, 174 endpoints at FF
     - 1,350
     - 108,315 after the first round
     - 64.3% (check-util)
     - 09_clean_build.rst
   * - v5d, tree stage of v5c with design repair of the constant nets
     - 4ba4517 RTL, flow of 9f00e6e
     - clock tree
     - +10.8 / +40.4 after the tree
     - 0 / 0
     - -70.7, 118 endpoints after the tree
     - -
     - -
     - -
     - 09_clean_build.rst
   * - v6a, hold repaired to 4 ps on the SI pins and 10 ps elsewhere, from the placement of v4
     - 4ba4517 RTL, flow of 3e6e007
     - global route
     - +21.6 / +33.9
     - 0 / 0
     - -3.0, 2 endpoints
     - 1,868 (first route)
     - -
     - 23,967 um2 of cells (9,425 hold buffers)
     - 10_hold_buffers_and_hotspots.rst
   * - v6b, v6a with clock gates split at 40 um
     - 4ba4517 RTL, flow of 3e6e007 with CLOCK_GATE_SPREAD=40
     - global route, stopped in repair
     - +28.5 / +30.2 after the tree
     - 0 / 0
     - -10.2, 1 endpoint after the tree
     - 2,004 (first route)
     - -
     - 22,709 um2 of cells after the tree
     - 10_hold_buffers_and_hotspots.rst
   * - p1, v6a with a global placement padding of 2 sites
     - 4ba4517 RTL, flow of 3e6e007 with CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=2
     - global route, stopped in repair
     - +34.1 / +31.2 after the tree
     - 0 / 0
     - +2.4 after the tree
     - 3,552 (first route)
     - -
     - 24,499 um2 of cells after the tree
     - 10_hold_buffers_and_hotspots.rst
   * - rd0d1a9a, one uninterrupted make signoff from a clean checkout, detailed router stopped after its first round; sign-off run so_rd0d1a9a
     - d0d1a9a (RTL 4ba4517)
     - GDS, the whole sign-off run, own checks and hand-off views (no ECO)
     - -77.8 / met, sign-off at SS (+30.3 / +33.8 at global route)
     - -
     - -4.2, 2 endpoints at FF (+5.4 at global route)
     - 2,128 (first route)
     - 115,557 after the first round
     - 24,633 um2 of cells, 64.9% (check-util)
     - 12_clean_make_signoff.rst
   * - rac09dac, clean make signoff with --record, detailed router stopped after its first round; sign-off run so_rac09dac
     - ac09dac (RTL 4ba4517)
     - GDS, the whole sign-off run, own checks and hand-off views (no ECO)
     - -87.2 / met, sign-off at SS (+21.6 / +33.9 at global route)
     - -
     - -10.4, 26 endpoints at FF (-3.0, 2 endpoints at global route)
     - 1,868 (first route)
     - 111,058 after the first round
     - 23,970 um2 of cells, 63.8% (check-util)
     - 13_clean_make_signoff_recorded.rst
   * - func_final, function checks on the shorter bench
     - 653d84d
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 14_bench_time_and_survivors.rst
   * - rc2269bf, six router rounds, stopped before the finish stage with the session
     - 1845f90 and c2269bf (RTL 4ba4517)
     - detailed route, six rounds
     - +21.6 / +33.9 at global route
     - 0 / 0 at global route
     - -3.0, 2 endpoints at FF (global route)
     - 1,868 (first route)
     - 111,058, 35,646, 32,782, 5,547, 2,395 and 1,563 after rounds one to six
     - -
     - 15_router_rounds.rst
   * - bench_idle and func_359bb46, bench time on an idle machine and function checks with the page-97 phase
     - a561026 and 359bb46
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - 16_idle_bench_and_release.rst
   * - ra561026, clean make signoff with six router rounds and --record; sign-off run so_ra561026; ECO stage eco1 on its routed database
     - a561026 (RTL 4ba4517)
     - GDS, the whole sign-off run (SIGNOFF OPEN), own checks and hand-off views; the ECO stage stopped for memory in its detailed route
     - -106.8 / met, sign-off at SS (+21.6 / +33.9 at global route)
     - -1,035 ps core (33 endpoints)
     - -10.2, 27 endpoints at FF
     - 1,868 (first route)
     - 1,563 after six rounds; sign-off 1,546 router violations, 138 LVS shorts, 34 DRC markers
     - 23,970 um2 of cells, 63.8%
     - 16_idle_bench_and_release.rst
   * - stalled_channels traces and the refill trial (branch refill-second-copy)
     - a561026 and the trial
     - RTL simulation, seeds 1 to 5
     - -
     - -
     - -
     - -
     - -
     - -
     - 17_refill_under_load.rst
   * - bench_setup_copy, the SETUP across a row copy phase before and with the SETUP fix (8d2dfa4 and b727d7a)
     - 0797277
     - RTL simulation, seeds 1 to 3
     - -
     - -
     - -
     - -
     - -
     - -
     - 18_setup_across_copy.rst
   * - so_bench_s13a, g1 and b, bench time and synthesis with per-channel clock gates removed from one, two or three units
     - 8d2dfa4 and trials
     - RTL simulation, synthesis; b to its first global route
     - +43.3 / +36.4 after the tree (b)
     - 0 / 0
     - +3.1 after the tree (b)
     - 10,244 (b, first route)
     - -
     - 137,437 cells (b), 143,945 (g1)
     - 19_per_channel_clock_gates.rst
   * - func_379614e and gr379614e, function checks and the flow to global route with the slot reader's per-channel fields on enables
     - 379614e
     - global route with repair
     - +3.1 / +34.5
     - 0 / 0
     - -2.4 (1 endpoint)
     - 4,445 (first route)
     - -
     - 125,778 cells after synthesis
     - 19_per_channel_clock_gates.rst
   * - func_5be023f, surviving mutants and the core reset phase with every channel at an odd word
     - 5be023f (bench of a974766 on an earlier RTL)
     - RTL simulation and the mutant check
     - -
     - -
     - -
     - -
     - -
     - -
     - 20_mutant_survivors.rst
   * - func_ig and gr4e97cf4, function checks and the flow to global route with every per-channel and per-page register on an enable and its gate from synthesis
     - 4e97cf4
     - global route with repair
     - +0.5 / +31.2
     - 0 / 0
     - +3.3
     - 1,496 (first route)
     - -
     - 112,756 cells after synthesis
     - 19_per_channel_clock_gates.rst
   * - so_func, function checks with a second copy in flight and urgent copies
     - 48acbf6
     - RTL simulation, coverage and the mutant check
     - -
     - -
     - -
     - -
     - -
     - ``txbm_refill`` 20,061 cells alone (14,039 before)
     - 21_per_channel_limit.rst
   * - bench_checks, the twelve runs at seeds 1 to 20 with checks of the depth-1 first fetch, the per-channel limit, abort markers and reads on AR at a fabric reset
     - dea2b38 (bench), RTL 4e97cf4
     - RTL simulation, seeds 1 to 20
     - -
     - -
     - -
     - -
     - -
     - -
     - 22_bench_checks.rst
   * - fp1, the flow to global route with the floorplan drawn from the measured connections
     - eda52c8 (RTL 4e97cf4)
     - global route with repair
     - +18.4 / +44.2
     - 0 / 0
     - +0.2
     - 84 (first route)
     - -
     - wire length 2,024,778 um
     - 23_floorplan_and_scan_order.rst
   * - fp3, fp1 with the scan chains in clock-tree order after the tree
     - 4a9463d (RTL 4e97cf4)
     - global route with repair
     - +11.2 / +44.6
     - 0 / 0
     - +4.0
     - 125 (first route)
     - -
     - 1,331 hold buffers on scan inputs (7,356 in fp1)
     - 23_floorplan_and_scan_order.rst
   * - gg and fp2, flops of each clock gate packed after global placement (trials, not in the flow)
     - eda52c8 with the trial's stitch script
     - global placement (gg, GPL-0305); first global route (fp2)
     - -85.2 / - (fp2, routed estimate before repair)
     - -
     - -
     - 17,731 (fp2, first route)
     - -
     - 3,097 gate instances (fp2), wire length 2,565,829 um
     - 23_floorplan_and_scan_order.rst
   * - mutant_tests, the phase working group beside held channels, hand-applied mutants, twelve runs at seeds 1 to 20 and the sign-off mutant check
     - e31b5f0 (bench), RTL 48acbf6
     - RTL simulation, seeds 1 to 20; mutant check
     - -
     - -
     - -
     - -
     - -
     - -
     - 24_mutant_tests.rst
   * - cand, the present RTL in the new floorplan with the scan order by the clock tree
     - d09ffe1 (RTL 48acbf6)
     - global route with repair
     - -14.3 / +32.0
     - -14.3 / 0
     - +1.4
     - 476 (first route)
     - -
     - 121,662 cells after synthesis, 53.9% at the floorplan
     - 23_floorplan_and_scan_order.rst
   * - cand2, cand with the halves of the slot reader at 60 and 30 um (trial)
     - d09ffe1 with the trial's widths
     - global route with repair
     - -70.2 / +39.6
     - -1,355.5 / 0
     - +4.0
     - 358 (first route)
     - -
     - wire length 2,237,954 um
     - 23_floorplan_and_scan_order.rst
   * - x_grt40, cand's tree with 40 rounds of the global router against overflow
     - d09ffe1 with 40 rounds
     - first global route
     - -
     - -
     - -
     - 20 (first route)
     - -
     - wire length 2,324,289 um
     - 25_congestion_closure.rst
   * - hang1 and hang2, macro clock pins hung on the register tree after it (trials, not in the flow)
     - cdb4a4d with the trial's scripts
     - clock tree with repair
     - +21.1 / +45.8 (hang1), +9.4 / +45.8 (hang2)
     - -
     - -4.5 (hang1), -18.7 (hang2)
     - -
     - -
     - -
     - 25_congestion_closure.rst
   * - bk30 and bksoft, a partial (at most 30% of cells) and a soft placement blockage under u_fb1 and u_seg0
     - cdb4a4d with the blockage
     - legalization (bk30, DPL-0034); global route with repair (bksoft)
     - +16.4 / +35.5 (bksoft)
     - -
     - -0.3 (bksoft)
     - 154 (bksoft, 5 rounds); 0 after 29 of 30 rounds on its tree (x_grt30)
     - -
     - wire length 2,346,065 um (5 rounds), 2,410,752 um (30 rounds)
     - 25_congestion_closure.rst
   * - bkw128, bksoft's placement with the scan restitch in windows of 128
     - f081fd7
     - global route with repair (5 rounds, then 40)
     - +32.1 / +37.5 (5 rounds); -61.5 / +45.0 (40 rounds)
     - -114.4 / 0 (40 rounds)
     - +4.0 (both)
     - 204 (5 rounds); 0 after 27 of 40 rounds
     - -
     - 1,090 hold buffers after the tree; wire length 2,422,574 um (40 rounds)
     - 25_congestion_closure.rst
   * - cw128, cand's placement with the scan restitch in windows of 128 and 40 rounds (trial)
     - f081fd7 without the blockage
     - first global route (stopped in its repair)
     - +30.9 / +46.2 (after the tree)
     - -
     - -7.5 (after the tree)
     - 26 after 40 rounds
     - -
     - 969 hold buffers after the tree; wire length 2,351,037 um
     - 25_congestion_closure.rst
   * - kit ECO trial on the flow's gcd example (not the block), ten forced banned cells, clock at 1,000 ps
     - a3983b6
     - ECO route, fill and GDS
     - +14.9 (one clock)
     - 0
     - +18.1
     - -
     - 0 router violations after four rounds
     - 389 instances (376 at the start)
     - 26_kit_eco_mechanics.rst
   * - e0, the tree with M5 clock wires and the platform's layer adjustments (new machine)
     - 5596d1c
     - global route with repair, then 60% of the router's first round
     - +4.7 / +38.5
     - 0 / 0
     - +2.7
     - 0 after 24 rounds
     - 56,747 router violations at 60% of the first round
     - 1,839 hold buffers after the tree (769 on scan inputs); wire length 2,425,746 um
     - 27_router_layers.rst
   * - e1, e0's tree with layer adjustments 0.5 / 0.4 / 0.2 / 0.15 on M2 to M7
     - fc4e8b6 (before the set_dont_use fix)
     - global route with repair, then the router's first round
     - -38.8 / +40.1
     - -97.8 / 0
     - -20.2 (3 endpoints)
     - 0 after 39 rounds
     - 90,079 router violations after the first round
     - wire length 2,472,339 um; router peak 45.3 GB
     - 27_router_layers.rst
   * - n1, the mended engine without its sweep
     - 1c7c20a
     - clock tree (4 threads)
     - +30.6 / +31.1
     - 0 / 0
     - +3.8
     - -
     - -
     - 126,854 cells after synthesis; 34,647 um2, 60% at placement
     - 28_port_defects.rst
   * - e4, the tree and global route of the freeze's RTL with the set_dont_use fix
     - fe39525
     - global route with repair; the router was stopped in its pin access
     - -12.6 / +40.3
     - -21.9 / 0
     - -20.9 (3 endpoints)
     - 0 (1 h 52 min of rounds)
     - -
     - wire length 2,472,339 um, as in e1; 0 flops put back on LVT
     - 28_port_defects.rst
   * - so_func28, function checks of the mended RTL
     - beb0a30
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16; 99.8% lines, 99.4% branches; mutants 28 of 30, 16 of 20 in control
     - 28_port_defects.rst
   * - m29, tree and global route of main before this landing
     - 96e939e
     - global route, 40 rounds; its repair had not ended at the landing
     - +30.5 / +55.6 after the tree
     - 0 / 0 after the tree
     - +3.7 after the tree
     - 314 (3 h 15 min of rounds), wire length 2,897,587 um
     - -
     - 129,249 cells after synthesis; 34,956 um2, 61% at placement
     - 29_fetch_waits_and_copy_bound.rst
   * - m30, tree and global route of the present RTL
     - a408cca
     - clock tree; the global route had not ended at the landing
     - +29.9 / +36.3 after the tree
     - 0 / 0 after the tree
     - +3.1 after the tree
     - -
     - -
     - 130,512 cells after synthesis; 35,102 um2, 61% at placement
     - 29_fetch_waits_and_copy_bound.rst
   * - so_func29a, function checks of a408cca
     - a408cca
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (22.2 s); 99.8% lines, 99.4% branches; mutants 26 of 30, 16 of 20 in control
     - 29_fetch_waits_and_copy_bound.rst
   * - so_func29, function checks of the landing's RTL and testbench
     - c1b51d4
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (30.4 s, loaded); 99.8% lines, 99.4% branches; mutants 26 of 30, 17 of 20 in control
     - 29_fetch_waits_and_copy_bound.rst
   * - m31, global route of m30's tree with the reserve on M5 to M7 cut to 0.1, 0.05 and 0.05
     - a408cca (flow e148f05)
     - global route, 40 rounds in 3 h 49 min; stopped in repair
     - -1,402.2 / -4.8 before repair
     - -285,740.9 / -4.8 before repair
     - -172.2 before repair
     - 6,944 (M6 4,834, M4 1,057, M2 579), wire length 2,986,784 um
     - -
     - 130,512 cells after synthesis
     - 30_upper_layer_reserve.rst
   * - m32, tree of the present RTL
     - 0642159 (RTL 3a0a58f)
     - clock tree; its global route was stopped to free the machine
     - +30.4 / +32.4 after the tree
     - 0 / 0 after the tree
     - +3.9 after the tree
     - -
     - -
     - 130,598 cells after synthesis; 35,135 um2, 61% at placement
     - 30_upper_layer_reserve.rst
   * - so_func31, function checks of the present RTL
     - 965fafb
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (31.8 s, loaded); 99.8% lines, 99.4% branches; mutants 27 of 30, 17 of 20 in control
     - 30_upper_layer_reserve.rst
   * - so_func32, function checks of the present RTL and testbench
     - dca5bed
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (32.4 s, loaded); 99.8% lines, 99.4% branches; mutants 27 of 30, 17 of 20 in control
     - 30_upper_layer_reserve.rst
   * - m32g, global route of m32's tree with the committed flow
     - cb1048b (RTL 3a0a58f)
     - global route, 40 rounds in 4 h 21 min; stopped in repair
     - -1,125.2 / +2.2 before repair
     - -762,523.0 / 0 before repair
     - -388.8 before repair
     - 6,340 (M6 3,749, M4 1,210, M7 620, M2 476), 5,947 of them at x = 400 to 460 um; wire length 3,001,080 um
     - -
     - 130,598 cells after synthesis (m32)
     - 31_owed_records_and_start_hold.rst
   * - f1, the reader's halves fenced (KEMI_FENCES=half_a,half_b)
     - cb1048b (synthesis of m32)
     - global placement diverged (GPL-0305 at iteration 530)
     - -
     - -
     - -
     - -
     - -
     - -
     - 31_owed_records_and_start_hold.rst
   * - e1, the reader's entries moved into their halves (scratch script on m32's global placement)
     - cb1048b (RTL 3a0a58f)
     - incremental global placement, legalization and a first global route
     - -
     - -
     - -
     - 321,807 at the first route against 30,565 without the move
     - -
     - HPWL 1,914,214 um against 1,606,501
     - 31_owed_records_and_start_hold.rst
   * - so_func33, function checks of the present RTL and testbench
     - 8438930
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (27.7 s); 99.2% lines, 98.8% branches; mutants 26 of 30, 15 of 20 in control
     - 31_owed_records_and_start_hold.rst
   * - ci34, ``make early`` of the present RTL in a clean clone
     - 20aff7c
     - synthesis to global placement (CI variant), checks and signoff run --early
     - -
     - -
     - -
     - -
     - -
     - 134,787 cells after synthesis; 20,722.5 um2 of cells, 57.8% at the floorplan; every check passed
     - 31_owed_records_and_start_hold.rst
   * - r33, the slot reader's entries in one block for each segment pair
     - ac97f33
     - placement, tree and the 40 rounds of the global route (repair stopped)
     - +32.3 / +41.5 after the tree; -594.2 / +5.5 before repair at global route
     - -161,463.5 / 0 before repair
     - +3.9 after the tree; -69.7 before repair
     - 26 after 40 rounds (6,818 at a first route of the placement, 32,238 for m32)
     - -
     - 136,321 cells after synthesis; 58% at placement, 63% after the tree
     - 33_reader_halves_and_second_page.rst
   * - so_func34, function checks with the reader's blocks
     - ac97f33
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (28.8 s); mutants 28 of 30, 17 of 20 in control
     - 33_reader_halves_and_second_page.rst
   * - so_func36, function checks of this landing's RTL and testbench
     - e96b53e
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (42.4 s beside the flow); 99.2% lines, 98.8% branches; mutants 27 of 30, 18 of 20 in control
     - 33_reader_halves_and_second_page.rst
   * - ci36, ``make early`` of this landing's RTL in a clean clone
     - e7905e6
     - synthesis to global placement (CI variant), checks and signoff run --early
     - -
     - -
     - -
     - -
     - -
     - 134,956 cells after synthesis; 57.7% at the floorplan; every check passed
     - 33_reader_halves_and_second_page.rst
   * - grt trials, reserve and rounds of the global route on r33's tree
     - 398c39f (tree of r33)
     - global route in a scratch script, 0 to 10 rounds, four reserves
     - -36.8 (first pass) to -135.4 before repair
     - -36.8 to -18,874.6
     - -11.0 to -80.5
     - 28,756 (first pass, old reserve) to 12 (new reserve, 10 rounds)
     - -
     - 2,506,197 to 2,712,855 um of wire
     - 34_global_route_rounds.rst
   * - lay1, the new global-route stage on the RTL of the last landing
     - 398c39f with 141f7ed
     - placement, tree, global route with repair; first detailed-route round, then stopped
     - +33.6 / +45.6 after the tree; -126.8 / +32.0 before and -14.5 / +32.0 after repair at global route
     - -19,168.3 before and -155.0 after repair
     - +3.8 after the tree; +3.0 after repair
     - 354 after 10 rounds
     - 113,763 router violations after the first round (1 h 30 min, 45.9 GB)
     - 134,956 cells after synthesis
     - 34_global_route_rounds.rst
   * - so_func37, function checks of this landing's RTL and testbench
     - c7db38a
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (50 s, beside the flow); 99.2% lines, 98.7% branches; mutants 27 of 30, 18 of 20 in control
     - 35_frame_starts_and_class_rows.rst
   * - so_func38, function checks of this landing's RTL and testbench
     - d185e54
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (41 s, beside the flow); 99.2% lines, 98.7% branches; mutants 27 of 30, 17 of 20 in control
     - 35_frame_starts_and_class_rows.rst
   * - ci38, ``make early`` of this landing's RTL in a clean clone
     - d185e54
     - synthesis to global placement (CI variant), checks and signoff run --early
     - -
     - -
     - -
     - -
     - -
     - 138,929 cells after synthesis; 58.8% at the floorplan; every check passed
     - 35_frame_starts_and_class_rows.rst
   * - lay3, the RTL of the last landing with the repair passes of the global route
     - d185e54 with 50023c2
     - placement, tree, global route with repair passes; detailed route, first round (second round running at the landing)
     - +31.6 / +38.3 after the tree; -70.4 / +30.2 before repair, -155.9 after the first pass and -67.8 / +30.3 at the end of the global-route stage
     - -1,558.8 before repair, -132.7 at the end of the stage
     - +3.6 after the tree; -51.6 before repair, +1.8 at the end of the stage
     - 254 after 10 rounds
     - 142,242 router violations after the first round (1 h 33 min, 42.5 GB)
     - 138,929 cells after synthesis
     - 36_layout_of_the_frame_start_rtl.rst
   * - so_func40, function checks of this landing's RTL and testbench
     - 4775be7
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (31.0 s, beside the flow); 99.2% lines, 98.7% branches; mutants 27 of 30, 18 of 20 in control
     - 36_layout_of_the_frame_start_rtl.rst
   * - ci40, ``make early`` of this landing's RTL in a clean clone
     - 4775be7
     - synthesis to global placement (CI variant), checks and signoff run --early
     - -
     - -
     - -
     - -
     - -
     - 140,528 cells after synthesis; 59.2% at the floorplan; every check passed
     - 36_layout_of_the_frame_start_rtl.rst

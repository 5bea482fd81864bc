====
Runs
====

Every run that decided something, newest last. Slack is at the slow corner
with 5% OCV and the specification's uncertainty, on estimated wires with
ideal clocks unless the stage says otherwise. Area is the design area that the
stage reports, with the macros where it says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - 01 first synthesis
     - RTL of the units before integration
     - synthesis
     - not timed
     -
     -
     -
     -
     - 18,303
   * - 02 first placement
     - same RTL
     - placed (repair_design only)
     - -2948
     - -13,745
     - not run
     - not run
     - not run
     - 32,300 with macros (54.2%)
   * - 03 crossings
     - same RTL
     - placed
     -
     -
     -
     -
     -
     -
   * - 04 clock tree and hold
     - same RTL; stand-in for shift hold
     - clock tree, hold repair
     - not repaired
     -
     - RSZ-0064, not all repaired
     - not run
     - not run
     -
   * - 05 CI from a clean copy
     - flow of df700cd
     - placed
     -
     -
     -
     -
     -
     -
   * - 06 project checks
     - database of run 02 with a tree
     - clock tree
     -
     -
     - 5.64% hold buffers
     -
     -
     -
   * - 07 registered boundaries
     - d3f2f39
     - placed (repair_design only)
     - -1241
     - -3,855
     - not run
     - not run
     - not run
     - 32,382 with macros (51%)
   * - 08 engine and boundaries
     - 5c62f07
     - placed (repair_design only)
     - -831
     - -1,107
     - not run
     - not run
     - not run
     - 32,773 with macros (50%)
   * - 09 first full pass
     - 9cfb39a with two routing fixes
     - global route; detailed route stopped out of memory
     - -1408 (global route)
     - -5,535
     - func +9.7 after global route; shift -186.2
     - 0
     - not reached
     - 36,869 with macros (58%)
   * - 10 clock tree rework
     - flow of 460d2c6 on the placed database of 9cfb39a
     - clock tree, hold repair
     -
     -
     - func -42.0, shift +6.6
     -
     -
     - hold buffers 7.62% of cell area
   * - 11 frozen RTL
     - c78d3f8
     - placed (repair_design only)
     - -518
     - -740
     - not run
     - not run
     - not run
     - 33,337 with macros (50%)
   * - 12 make signoff from a clean clone
     - d2c8502
     - global route; detailed route stopped at 20% of its first iteration, out of memory
     - -605.1 (global route, repair_design only)
     - -1,204
     - func +11.1 after global route; shift +14.6
     - 0
     - not reached
     - 36,136 with macros (54%)
   * - 13 setup round three
     - fd68a30
     - placed, with setup repair
     - -36.8
     - -0.72
     - not run
     - not run
     - not run
     - 33,191 with macros (51%)
   * - 14 clock tree with setup repair
     - fd68a30, tree stage with setup repair
     - clock tree, shift hold
     - -15.7 (propagated clocks)
     - -1.83
     - func -25.4 (RSZ-0064, scan hops); shift +14.9
     - not run
     - not run
     - 35,773 with macros (55%)
   * - 15 detailed routing
     - 295a732
     - global route; first iteration of detailed routing, no database written
     - -83.3 (global route)
     - -27.5
     - func +13.6, shift +15.0 (estimates)
     - 0
     - 92,542 after the first iteration (12 threads)
     - 35,974 with macros (56%)
   * - 16 scan hops and restitching
     - placement of 295a732, tree stage of d48a3ec without setup repair
     - clock tree, shift hold
     - -903.5 (propagated clocks, no setup repair)
     - -493.5
     - func -18.8 (RSZ-0064); shift +14.4; 11,452 hold buffers against 26,506 in the placement order
     - not run
     - not run
     - 34,696 with macros (54%)
   * - 17 CI from an empty build
     - 295a732, CI of 73c4f4d
     - global placement, scan chains
     -
     -
     -
     -
     -
     - 31,362 with macros (49%, before repair)
   * - 18 clock tree, third rework
     - 295a732 placed, tree stage of this rework without setup repair
     - clock tree, functional hold
     - -960.9 (propagated clocks, before repair)
     - -481.7
     - func -29.2 after repair (RSZ-0064, scan hops), hold buffers 5.74%
     - not run
     - not run
     - 35,381 with macros (55%)
   * - 19 late verdict fix
     - f9abe92
     - placed, with setup repair
     - -67.2
     - -3.59
     - not run
     - not run
     - not run
     - 33,275 with macros (52%)
   * - 20 route in sittings
     - RTL of f9abe92, flow of 6cce191, route stage of fdec9da
     - global route; two detailed-route iterations, stopped
     - -72.9 (global routing)
     - -14.7
     - func +12.8, shift +14.8 (estimates); 12,686 hold buffers
     - 0
     - 18,085 after iteration 1, 46 of them on M7 that no iteration clears
     - 34,964 with macros (55%)
   * - 21 tracker fix, routed
     - 28e8814, route stage of 15f195c
     - see its record
     - -125.6 (global routing)
     - -20.9
     - func +12.0, shift +14.9 (estimates)
     - 0
     - see its record
     - 34,937 with macros (55%)
   * - 22 setup repair at global route
     - 28e8814, flow of d42dca9
     - global route; detailed route through iteration 8, stopped in iteration 9 (memory), restarted from the snapshot
     - -3.4 (global routing, after its setup and hold repair)
     - -0.02
     - func +12.0, shift +14.9 (estimates); 12,436 hold buffers
     - 0
     - 57 after iteration 8, none on M7
     - 34,966 with macros (55%)
   * - 23 route rebuilt
     - 28e8814, flow of fdae320
     - global route (as run 22); detailed route through iteration 10, stopped in iteration 11 (swap growth)
     - -3.4 (global routing, as run 22)
     - -0.02
     - func +12.0, shift +14.9 (estimates)
     - 0
     - 66 after iterations 8 to 10
     - 34,966 with macros (55%)
   * - 24 route ends before stubborn tiles
     - 28e8814, flow of 1b1ae4e
     - global route (as runs 22 and 23); detailed route through iteration 4, still routing when the work was landed
     - -3.4 (global routing, as run 22)
     - -0.02
     - func +12.0, shift +14.9 (estimates)
     - 0
     - 347 after iteration 4
     - 34,966 with macros (55%)
   * - 25 route and ECO trial
     - 28e8814, flow of 203d3e7
     - detailed route ended after iteration 8 as the flow sets; ECO stage tried on the snapshot after iteration 0
     - -76.8 (extracted parasitics of the finished route, before the ECO repair; -70.0 on the snapshot after iteration 0)
     - -1.34
     - shift -6.0, func +7.6 after the shift repair (same snapshot, extracted)
     - 0
     - 55 after iteration 8 (54 spacing on M2 and M3, 1 short on M2)
     - 34,966 with macros (55%)
   * - 26 ECO stage fixes
     - 28e8814, route of run 25, ECO stage of e5549c8, 1917484 and 53c2ea0
     - ECO stage three times; its route not finished when the work was landed; sign-off layout, deck and timing groups on the route stage's database without the ECO stage
     - -76.8 (sign-off command, routed block before the ECO repair, 110 endpoints); +15.3 after the ECO repair by its own estimate
     - -1.41
     - func -1.2, shift -10.3 at FF (sign-off command, before the ECO repair)
     - 0
     - 4 rule markers and 1 short by the sign-off command's checker (55 by the router's); LVS 1 short; DRC deck passed on 140 of 696 windows
     - 24,924 cells (sign-off command)

   * - 27 ECO stage in one start
     - 28e8814, route of run 25, ECO stage of fe3484b
     - ECO stage finished (incremental pass, 8 marker passes, 3 h 6 min); final stage and GDS; no sign-off run
     - -73.0 (final stage's extraction after the ECO route; +15.3 by the ECO repair's own estimate)
     - -2.12
     - +5.0 (final stage's report, both corners in one session); 81 hold buffers
     - 0
     - 88 router markers after the ECO route (83 M2 spacing, 3 M2 shorts, 2 M3 spacing); 0 antenna violations
     - not read
   * - 28 ECO finish stage, threshold swaps
     - 1376c43 (flow of 55e73be), RTL of 28e8814, route of run 25, ECO stage of fe3484b
     - sign-off command on run 27's layout; ECO finish stage started three times with its route (stopped: hold, then DRT-1231 three times) and run with the swaps alone; final stage, GDS, views, the whole sign-off run
     - +10.0 (finish stage and final stage, extracted); sign-off command +7.8 at SS (func), every corner and mode met
     - 0
     - sign-off command +5.0 at FF in both modes, every corner met
     - 0
     - sign-off command: 3 M2 shorts (LVS too) and 2 M3 spacing markers to VSS, run 27's; DRC deck passes on 140 of 696 windows
     - 25,079 cells (sign-off command; 868 of them swapped to SLVT)
   * - 29 rebuild on a new machine
     - RTL of 28e8814, flow of 729a9ae to the route stage, ECO stage of 9b599fa (scratch, router stubbed)
     - global route; detailed route stopped after iteration 3 at the session's end
     - -3.4 (global routing, as run 25); -65.4 on the snapshot after iteration 0, before the scratch ECO stage's setup repair
     - -0.02 (global routing)
     - +12.0 (global routing); -33.4 func before the scratch ECO repair
     - 0
     - 1,707 after iteration 3
     - 34,966 with macros (55%, global routing)
   * - 30 RTL mends of seven port faults
     - 2378e66 and 1bfe14f, flow of 07e2cb3; bench also at e887e9a
     - placement (trial); bench at 1bfe14f and e887e9a: 10 of 12 runs pass
     - -13.5 at 2378e66; -17.9 at 1bfe14f (placed)
     - -0.13; -0.21 (placed)
     - not run
     - not run
     - not run
     - 33,369 with macros (52%, placed at 1bfe14f); synthesis 21,047.3
   * - 31 RTL comparison: merged and constant flops
     - 27268cf and f4a8e0f
     - synthesis, floorplan and scan swap; ``rtl`` check proved in full on the scan-swapped database
     - not timed
     -
     -
     -
     -
     - synthesis 21,299.7; core 280.80 x 233.28 um
   * - 32 closing walk at commit, two records per forward, layout
     - 85f82d7 (RTL), 5d4ae9a (bench), flow of e177765
     - global route, detailed route started; test command passes at 5d4ae9a
     - -2.6 placed; -19.6 after the tree; +0.8 at global route
     - -0.004; -0.43; 0
     - +11.8 ps at global route
     - 0
     - not finished
     - 35,793 with macros (56%, global route); synthesis 21,351.2
   * - 33 five mends at the ports, layout to global route
     - 83f5371 (RTL of 4daef6e), flow of e177765
     - global route; test command passes at 83f5371
     - -44.8 placed; -44.0 after the tree; +3.1 at global route
     - -2.85; -4.29; 0
     - +11.9 ps at global route
     - 0
     - not routed
     - 35,915 with macros (56%, global route); synthesis 21,622.3
   * - 34 park behind a replay on connections with records, layout to global route
     - 3da74d3, flow of e177765 (8 threads)
     - global route; test command: bench open, coverage and mutants not measured
     - +8.9 after placement repair, -4.7 placed; -8.4 after the tree; +2.9 at global route
     - -0.005 placed; -0.008; 0
     - +12.0 ps at global route
     - 0
     - not routed
     - 36,028 with macros (56%, global route); synthesis 21,589.4
   * - 35 seven in-flight entries and deferred stale walks, layout to global route
     - d78891f, flow of e177765 (8 threads)
     - global route; test command passes at 679628f (every run, coverage, mutants)
     - -79.0 after placement repair, -89.9 placed; -55.6 after the tree; -14.2 at global route
     - -20.4 placed; -12.4; -0.14
     - +7.8 ps at global route
     - 0
     - not routed
     - 37,703 with macros (59%, global route); synthesis 23,086.6
   * - 36 the same to global route, runs bit removed; detailed route started
     - 7cf2200, flow of e177765 (8 threads); route stage of ebd2d74 (12, then 8 threads)
     - global route; detailed route iteration 0, then stopped by memory and DRT-1231 and resumed
     - -148.7 after placement repair, -156.7 placed; -61.7 after the tree; -2.1 at global route
     - -38.1 placed; -11.2; -0.002
     - +5.0 ps at global route
     - 0
     - 110,803 markers after iteration 0
     - 37,821 with macros (59%, global route); synthesis 23,125.3
   * - 37 the same from an empty build folder, detailed route in one start
     - 7cf2200, flow of e177765 (8 threads) to global route; route stage at 14 threads
     - global route (run 36's figures); detailed route finished (5 h 30 min, 14 threads); ECO stage passed on (ECO_ROUTE 0)
     - -148.7 after placement repair, -156.7 placed; -61.7 after the tree; -2.1 at global route
     - -38.1 placed; -11.2; -0.002
     - +5.0 ps at global route
     - 0
     - 111,280 markers after iteration 0, 22,627 after 1, 1,999 after 3, 77 after 8 (75 M2 spacing, 1 M2 short, 1 M3 spacing)
     - 37,821 with macros (59%, global route); synthesis 23,125.3
   * - 38 the same, route stage on tiles of 14 cells with jemalloc, host without swap
     - 7cf2200, flow of e177765 (8 threads) to global route; route stage of cf67cf0 (14 threads)
     - global route (runs 36 and 37's figures); detailed route through iteration 2 of 8, then stopped
     - -148.7 after placement repair, -156.7 placed; -61.7 after the tree; -2.1 at global route
     - -38.1 placed; -11.2; -0.002
     - +5.0 ps at global route
     - 0
     - 74,040 markers after iteration 0, 19,758 after 1, 18,794 after 2; router's peak 30.9 GB
     - 37,821 with macros (59%, global route); synthesis 23,125.3
   * - 39 run 38's global-routed database routed to the end, ECO stage passed on, finish, final, views, sign-off run
     - 7cf2200, flow of e177765 (8 threads) to global route; route stage of cf67cf0 (14 threads); 809b436 after the route
     - final database and GDS (route 4 h 18 min at 14 threads, peak 30.9 GB, host without swap); ECO_ROUTE 0; whole sign-off run
     - -32.6 on the route's extraction, -11.6 after 1,721 threshold swaps (flow); -22.4 by the sign-off command (func SS)
     - -0.67 before the swaps, -0.023 after; -0.060 by the sign-off command
     - +1.5 ps at worst by the sign-off command (shift FF)
     - 0
     - 74,040 markers after iteration 0, 1,343 after 3, 67 after 8 (63 M2 spacing, 4 on M3); no antenna violation; DRC deck and LVS pass; the sign-off routing check finds one M3 place; SIGNOFF FAIL (slack, lvs row), routing and electrical open
     - 37,821 with macros (59%, global route); synthesis 23,125.3

Records:

.. toctree::

   01-first-synthesis
   02-first-placement
   03-crossings
   04-clock-tree-and-hold
   05-ci-clean-copy
   06-project-checks
   07-registered-boundaries
   08-engine-and-boundaries
   09-first-full-pass
   10-clock-tree-rework
   11-frozen-rtl-placement
   12-make-signoff-to-global-route
   13-setup-round-three
   14-clock-tree-with-setup-repair
   15-detailed-routing
   16-scan-hops-and-restitching
   17-ci-from-an-empty-build
   18-clock-tree-third-rework
   19-late-verdict-placement
   20-route-in-sittings
   21-tracker-fix-routed
   22-setup-repair-at-global-route
   23-route-rebuilt
   24-route-ends-before-stubborn-tiles
   25-route-and-eco-trial
   26-eco-stage-fixes
   27-eco-single-start
   28-eco-finish-threshold-swaps
   29-rebuild-eco-slew-margin-rtl-names
   30-rtl-mends-placement
   31-rtl-check-register-pairing
   32-closing-walk-at-commit-layout
   33-five-mends-global-route
   34-park-behind-replay-with-records
   35-seven-entries-deferred-stale-walks
   36-route-memory-and-pin-access
   37-route-in-one-start
   38-route-memory-tiles-and-allocator
   39-route-finished-on-tiles-of-14

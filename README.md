# Cartagena-RSM

Cartagena-RSM is the FCIP tunnel stream reassembler of a 100GbE SAN extension
analyzer. It takes both directions of one link from two MAC ports (128-bit
AXI4-Stream at 781.25 MHz), reassembles the TCP stream of every FCIP
connection at 976.5625 MHz, parks early segments in an external buffer
manager and replays them when the hole in front of them closes, and sends the
FC frames out on one 256-bit AXI4-Stream. It is one flat block,
`cartagena_rsm`, in ASAP7, with six SRAM macros.

![The routed block, cells coloured by unit, with each class's worst setup path](runs/run25_routed_paths.png)

The picture is the detailed-routed database of run 25 (RTL of 28e8814,
flow of 203d3e7) before the ECO stage, drawn by `flow/picture.py`: the
six macros along the north edge with the connection engine around them
(blue), ingress A and B in the west and south (orange, yellow), the merge
at the centre (green), the frame path to the east (purple), park and
replay between them (teal), and the registers and ring node in the
south-east (red). The black lines are each class's worst setup path at SS
on the routed block's extracted parasitics before the ECO repair (`make
picture`); the engine's is the worst, at -76.8 ps.

**Status: not signed off.** The RTL is complete and every committed bench
run passes on it (function checks at f17f790). Run 25 took the RTL of
28e8814 with the flow of 203d3e7 from an empty build folder to the
block's first finished detailed route (55 router markers after iteration
8, no antenna violation, 3 hours 52 minutes, 58.3 GB of memory and swap
at peak). Run 26 ran the sign-off command's layout, deck and timing
groups on that route without the ECO stage, the first time that the
command read a routed layout of the block: placement, grid, macros,
power (42.7 mW) and static IR drop (0.36% on VDD, 0.31% on VSS) pass,
the DRC deck passes on the 140 windows that it draws, and the command's
checker finds 4 rule markers and 1 short (which LVS also finds) and no
open, all on nets that the ECO stage routes again. Its setup figure,
-76.8 ps at SS (110 endpoints), equals the ECO stage's own extraction;
hold misses by 1.2 ps (functional) and 10.3 ps (shift) at FF; 814 pins
break the slew limit at SS before the ECO stage's `repair_design`, which
leaves one; and 8 register clock pins on one engine leaf reach 164.2 ps
of slew at TT against 60 ps. Run 26 also found and removed three faults of the ECO stage
(e5549c8, 1917484, 53c2ea0): the router's three incremental passes over
every tile are replaced by one and passes around markers; the nets that
the repairs change are timed on placement estimates instead of no wire;
and the extraction, which rewrites the wires of the database that it
reads (62,931 markers in a tenth of the block after it, against 106),
runs in a session of its own. Run 27 (ECO stage of c2f0ac9 and fe3484b)
adds a repeater halfway to the far loads of that clock leaf (8 of its
17 loads, 40 um from the leaf buffer) and of the
one net that `repair_design` leaves over the slew limit (worst slew
after the repairs 314.9 ps against 320), keeps the wires of cells that
only change threshold flavour, and takes out the wires of the three
scan-enable nets on whose SE pins the router stopped (DRT-1231) before
it starts. The router then made its incremental pass in one attempt
(2,521 s, 52,394 markers, most of them M1 spacing at pin landings), so
run 26's 103,303 held the markers of its stopped attempts too, and
ended its eight marker passes with 88 router markers and no antenna
violation, 3 hours 6 minutes after its start. The final stage's
extraction of that layout reads -73.0 ps of setup at SS (TNS -2.12 ns,
engine paths into `hole_update`), where the ECO repair had reached
+15.3 ps on placement estimates of the nets that it changed, so setup is
not closed; no sign-off run or hand-off view of the ECO-repaired layout
exists yet.
A pass from an empty build folder (about an hour to global routing, four
hours of detailed routing, then the ECO stage, the final stage and the
sign-off run) takes longer than one working session on this machine, so
it finishes only where the build folder of an earlier session is still
on the host.
Every open item is listed in `tb/pending` and below. Each row of the
table names the run and commit of its figure.

RTL freeze was declared at commit c78d3f8. Since then the RTL changed for
two reasons, from failing tests and from timing reports: the frame-path
faults that bench probes found (750ea0d), the placed setup misses of run 11
(8143a7e engine, fd68a30 merge, ingress, park, replay and registers), a
late CRC verdict that could mark the next frame's candidate verified, which
the hunt run's late-verdict cases show (f9abe92), and a good verdict on a
dropped candidate that let a frame leave 12 bytes with no end, which the
hunt run's dropped-candidate cases show (28e8814). The outline is frozen
at commit 2036cd4: core 276.48 x 231.12 um and die 280.80 x 235.44 um.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.
Bench, coverage and mutant figures come from `signoff run` with the
checks named, at the commit given. Runs 20 and 21 are the first to run
the chains stitched by leaf clock net (run 16) and the third tree rework
(run 18) together.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.024 ns, slack >= 0 | -43.3 ps placed (TNS -0.77 ns); -29.3 ps with propagated clocks after the tree stage's repair; -83.3 ps after global routing (TNS -27.5 ns) | 15 at 295a732 | open |
| core clock, setup at SS, RTL with the late-verdict fix | as above | -67.2 ps placed (TNS -3.59 ns, 165 endpoints), against -43.3 ps on the RTL before it; -72.9 ps after global routing (TNS -14.7 ns) | 19 and 20 at f9abe92 | open |
| core clock, setup at SS, RTL with the dropped-candidate fix | as above | -33.7 ps placed (TNS -3.76 ns); -28.2 ps after the tree stage's repair; -125.6 ps after global routing (TNS -20.9 ns, worst in the engine) | 21 at 28e8814 | open |
| core clock, setup at SS, with setup repair at global routing | as above | -33.7 ps placed; -28.2 ps after the tree stage's repair; -126.0 ps at global routing before its repair, +10.2 ps after it, -3.4 ps (TNS -21.8 ps) after the hold repair that follows | 22 at 28e8814, flow of d42dca9 | open until a finished route |
| core clock, setup at SS, routed block, extracted parasitics | as above | -70.0 ps (TNS -1.85 ns, 253 endpoints) on the router's snapshot after iteration 0; -76.8 ps (TNS -1.34 ns, 167 endpoints) on the finished route, before the ECO repair; +10.1 ps after it by the repair's own estimate, without the new wires | 25 at 28e8814, flow of 203d3e7 | open |
| core clock, setup at SS, routed block, sign-off command | as above | -76.8 ps (110 endpoints, TNS -1.41 ns) on the route stage's database without the ECO stage, equal to the ECO stage's own extraction; the ECO repair reaches +15.3 ps by its estimate, its route unfinished | 26 at 28e8814 (route of run 25, ECO stage of 53c2ea0) | open |
| rx clocks, setup at SS | 1.28 ns | rx_a +110.0 ps, rx_b +0.5 ps placed | 13 at 2036cd4 | met when placed |
| hold at SS, TT, FF, both modes | clean | func +12.0 ps after global routing, shift +14.9 ps after the shift repair (placement and routing estimates); sign-off command on the routed block before the ECO stage: func -1.2 ps (1 endpoint, an SRAM enable), shift -10.3 ps (5 scan inputs), both at FF | 21 and 22 at 28e8814; 26 | open |
| segments per two cycles (replay drill) | bench_segment_cycles <= 2.0 | 2 | bench at dc49d0f | met |
| beats per cycle (replay drill) | bench_beat_cycles <= 1.0 | 1 | bench at dc49d0f | met |
| in-order latency | <= 20 core cycles | 20 counted from the MAC beat plus 2 cycles (an upper bound); 18 from the ingress FIFO read (bench probe, `make bench_extra`) | bench and `make bench_extra` at 7cd4075 | met, with no margin on the bound |
| skew per domain, SS | 80 ps | core_clk 68.5, rx_a 45.6, rx_b 60.4, ring 1.4 (third tree rework, placement estimates, SRAM pins included) | 18 on the placement of 295a732 | met before routing |
| insertion delay, SS | 350 ps | core_clk 365.3, rx_a 335.1, rx_b 336.2, ring 333.5 with the third rework; the tree of run 15 read 406.9, 379.4, 380.4 and 355.6; the latest core_clk sink reads 369.3 ps in the tree stage's own report of run 21 | 18 on the placement of 295a732; 21 | open (core_clk) |
| hold buffers | under 10% of cell area | 3.39% with the chains stitched by leaf clock net, against 7.50% in placement order, on the same tree database before routing; 12,435 hold buffers to global routing in run 21 and 12,686 in run 20, against 27,390 in run 15 | 16 at d48a3ec; 20, 21 | met before routing |
| idle power with the links quiet | at most 15% of full load | 2.84% (47.90 mW under load, 1.36 mW quiet; TT, placement parasitics, tree database of the frozen RTL) | 11 at c78d3f8, scripts of 3729709 | met at the tree stage; final layout pending |
| SLVT share | at most 32% of cells | 5.05% after global routing | 12 at d2c8502 | met before routing |
| utilization, aspect | 52%, 1.2:1 | 51.95% placed (cells after repair and macros over the core), aspect 1.196; core 276.48 x 231.12 um, die 280.80 x 235.44 um | 13 and 15 at 2036cd4 and 295a732 | met when placed |
| static IR drop | 3% per rail | VDD 0.36% (2.52 mV), VSS 0.31% (2.16 mV) at 42.7 mW (workload at TT, supplies fed at their 26 pin shapes on M7, macros at their Liberty power) on the routed block before the ECO stage | 26 (route of run 25) | met before the ECO stage |
| layout checks | no open or short, no rule marker, DRC deck clean, LVS | sign-off command on the routed block before the ECO stage: placement, grid and macros pass; routing 4 rule markers (3 M3 spacing to VSS, 1 M2 short) and 1 short, no open; LVS the same short; DRC deck passes on 140 of 696 windows; all on nets that the ECO stage routes again | 26 (route of run 25) | open until an ECO-repaired layout |
| clock-pin slew at TT | 60 ps (ASAP7) | 164.2 ps at 8 of 30,788 register clock pins (one SRAM wrapper's read register, `engine/bank[1].hole_bank.port.read_out`), sign-off command on the routed block before the ECO stage; the ECO stage of run 27 gives their leaf a repeater halfway to them (8 of its 17 loads), not yet judged on a routed layout | 26; 27 | open |
| slew at SS, TT, FF | Liberty's 320 ps | 814 pins over at SS before the ECO stage (worst 429.7 ps, clock-gate SE pins); after the ECO stage's `repair_design` one is left, `engine/_53411__split16/SE` at 359.95 ps (run 26); with the ECO stage's halfway repeater none is left, worst 314.9 ps by the stage's own extraction (run 27), not yet judged on a routed layout | 26; 27 | open |
| port budgets | MAC 512 ps, egress 410 ps, park and replay 563 ps, ring 5 ns | in the SDC; replay_tvalid -9.4 ps and park_tready -6.6 ps placed, every other port positive | 13 at 2036cd4 | open |
| macro area | 9,799 um2 | 9,799 um2 (six macros) | 13 | met |
| size | synthesized cells at most 1.5 times the limits' setting of 312,000 | 156,768 cells and 20,879 um2 at synthesis; 167,177 instances after global routing, with taps, the tree and 12,435 hold buffers | 21 at 28e8814 | within the limit by count; the sign-off command's size check not run on this commit |
| scan | 24 chains of at most 1,400 flops, one domain each | 24 chains, one domain each, 124 to 1,348 flops after restitching by leaf clock net at the tree; every chain ends on a register that the reset sets, so scan_out is known after reset; all 24 chains shift in the netlist simulation; every floorplan and scan rule passes on the placed database | 16 at d48a3ec | met at the tree stage |
| four-state reset simulation | no control output unknown after reset | 0 of 8 unknown | 13 at fd68a30; 16 on its tree database; 21 placed at 28e8814 | met before routing |
| coverage | 90% of lines and branches | 98.2% of lines, 97.8% of branches | signoff --only coverage at f17f790 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control; the survivors (3 and 16, the merge's take_second and its clock enable; control 91, 96 and 99) change no output, with the reasons in `tb/pending` | signoff --only mutants at f17f790 | met |

The block is about three times the planned size of about 50,000 placed
cells. The plan's own storage sets most of the flops: two 8-entry FIFOs of
264-bit words (4,224 flops), the data queues of three sources, the input
registers of six SRAM wrappers, the per-source contexts of the frame path
and the in-flight table. RESYNC_CHECKS, the sizing parameter, moves the
count by less than synthesis scatter (run 01), so it is left at 8. Nothing
was padded or cut.

## Open items

- ECO stage: it extracts in a session of its own, times the nets that
  its repairs change on placement estimates, takes out the wires of
  every net whose pins changed or whose cell changed footprint, steps the
  router through one incremental pass and passes around markers (run 26),
  and takes out the three scan-enable nets with DRT-1231 pins beforehand
  (run 27). Run 27's ECO stage finished in 3 hours 6 minutes with 88
  router markers (83 M2 spacing, 3 M2 shorts, 2 M3 spacing) against the
  route stage's 55; the sign-off command has not read that layout. The
  incremental pass alone takes 42 minutes and leaves about 52,000
  markers, and the first marker pass takes an hour. The stepped route cannot be saved part way:
  on the flow's small example, a route ended and started again in one
  session left its markers unworked, while a new session on the written
  database found them again in its incremental pass (42) and cleared
  them in one marker pass. A stage that stops its marker passes at a set
  time, writes its database and resumes from it with an incremental pass
  would let an ECO route span two sessions (not written). The route stage needs 60 GB of memory and swap together
  (58.3 GB measured in run 25), and a detailed route from the
  global-routed database takes about four hours at 14 threads.
- Setup at SS: -76.8 ps (110 endpoints) on the routed block by the
  sign-off command and by the ECO stage's extraction alike (run 26); the
  ECO repair reaches +15.3 ps by its estimate, and the final stage's
  extraction after the ECO route reads -73.0 ps (TNS -2.12 ns, run 27),
  so repairs on placement estimates of a routed block do not hold; the
  routed wires of the repaired paths are the next thing to read.
- Hold at FF: -1.2 ps functional and -10.3 ps in shift on the routed
  block by the sign-off command before the ECO stage (run 26); the ECO
  stage's hold repairs (81 buffers, runs 26 and 27) are not yet routed.
- Slew and clock-pin slew: the ECO stage now puts a repeater halfway to
  the far loads of each net that `repair_design` leaves over the slew
  limit and of each clock leaf with a pin over 75 ps at SS (run 27: one
  scan-enable net and the engine leaf of the 8 slow clock pins); neither
  is judged on a routed layout yet.
- Clock insertion: core_clk 365.3 ps against 350 with the third rework
  (run 18, 369.3 ps in run 21); the time goes ahead of the root gates
  (150.6 ps against the plan's 100), and a trunk with one driver for each
  root gate is the next step.
- The grid stage draws the M7 straps to the die's edge, since M7 carries
  the grid's pins, and the route stage trims them (runs 20 and 22); the
  grid stage's comment now says so. The route stage's comment that the
  router writes no snapshot after its last iteration is wrong for the
  installed router (run 25 found `drt_iter8.odb`); it is left until the
  route stage next changes, so that run 25's route stays current.
- Five mutants survive, each changing no output by the reasoning and
  scratch runs in `tb/pending`; mutant 91's reasoning is not proved.

## Using the repository

The test command, which CI runs, is

    signoff run signoff/cartagena_rsm.toml --only lock,design,bench,coverage,mutants

The `signoff` command is the project's sign-off and must be installed on the
machine. The project also needs Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`; `make model` needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each checkpoint under `build/cartagena_rsm/` (`eco` repairs setup and then hold on the routed database with extracted parasitics); a stage is redone when the content of its inputs changes. The route stage needs 60 GB of memory and swap together (`ROUTE_MEMORY_GB`) and stops before routing on a host with less; global routing is reached in about an hour on 12 threads (run 20). Detailed routing takes longer than the rest of a working session, so the router writes the database after each iteration under `route_snapshots/`, and the stage, started again on the same global-routed database, goes on from the newest snapshot |
| `make views` | GDS, LEF and netlist of the final database, and for each of SS, TT and FF a Liberty model, SPEF and the func and shift SDC with the port budgets as numbers (`VIEW_RUN=NN` names the run in the SDC) |
| `make picture` | the layout picture with each class's worst setup path (`PICTURE_DB`, by default the final database; `PICTURE_SPEF` its parasitics, the global route's estimate when empty) in `reports/picture.png` |
| `make check` | floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make ci-place`, `make ci-check` | the flow through global placement and scan stitching, and on that database the floorplan and scan rules (utilization and keep-outs wait for `make check`), supply connections, unconstrained endpoints and constraints that match nothing |
| `make scripts` | the project's own checks on the finished block |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's checks |
| `make model` | the Murphi models of park and replay and of the engine pipeline |
| `.ci/run` | what CI runs, in an empty temporary build folder: the test command on every core but four, beside `make ci-place`, then `signoff --early` on the stitched database beside `make ci-check`; 14.9 minutes from a clean clone of 90c0333 with an empty HOME, four steps passed (run 17) |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cartagena_rsm.sv` is the top |
| `tb/` | the top-level testbench; `tb/models/` the SRAM macro models |
| `model/` | Python reference model and packet builder |
| `formal/` | Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Yosys or OpenROAD script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interfaces, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs that the project writes itself |

# Cartagena-RSM

Cartagena-RSM is the FCIP tunnel stream reassembler of a 100GbE SAN extension
analyzer. It takes both directions of one link from two MAC ports (128-bit
AXI4-Stream at 781.25 MHz), reassembles the TCP stream of every FCIP
connection at 976.5625 MHz, parks early segments in an external buffer
manager and replays them when the hole in front of them closes, and sends the
FC frames out on one 256-bit AXI4-Stream. It is one flat block,
`cartagena_rsm`, in ASAP7, with six SRAM macros.

![The routed block of run 39, cells coloured by unit, with each class's worst setup path](runs/run39_final_paths.png)

The picture is the final database of run 39 (RTL of 7cf2200), drawn by
`flow/picture.py`: the six macros along the north edge with the connection
engine below and beside them (blue), ingress A and B in the west and
south (orange, yellow), the merge at the centre (green), the frame path to
the east (purple), park and replay between them (teal), and the registers
and ring node in the south-east (red). The black lines are each class's
worst setup path at SS on the final extraction; the worst, park_tready
into park_out at -11.6 ps by the flow's own timing, runs from the port on
the south edge into the north-east.

## Status

**Not signed off.** The RTL with the mends (last RTL change 7cf2200) has
a finished layout, run 39, made on a host of 47.2 GB without swap: the
route stage of cf67cf0 (4 hours 18 minutes at 14 threads, a peak of 30.9
GB, 67 router markers and no antenna violation left), then the ECO stage
with `ECO_ROUTE=0`, the finish stage's threshold swaps, the final stage,
the GDS, the hand-off views and the whole sign-off run. That run ends
SIGNOFF FAIL: 24 checks pass, slack and lvs fail (lvs on a pending row of
run 28 that had nothing under it, since removed), and routing and
electrical are open. Setup misses by 22.4 ps on seven port paths at SS, 587 pins are
over the slew limit at SS, one M3 spacing place between VSS and a signal net stays in the routing check (the router's own count is 67 markers), and core_clk
insertion, utilization and the scan chain length miss their targets, all
listed in `tb/pending`. Hold, the netlists against the RTL, the gate-level
bench, DRC and LVS pass. The ECO stage with its route, which repairs setup
and slew on the extraction and routes the markers' nets again, has not run
on this RTL. The last layout of the old RTL, run 28 of 28e8814, lacks
every mend in the table under Function.

Figures in this file come from run 39 (RTL of 7cf2200, flow of e177765
through global routing and of 809b436 after the route) and from the test
command at 488072a, unless a row names another run or commit. Runs are described in `runs/`,
and `tb/pending` lists every open item with its figure.

## Function

The RTL holds the mends below, each with a test in the testbench that fails
on the RTL before it. Their behaviour is specified in `doc/`.

| Fault at the ports | Mended in |
|---|---|
| rx_tready fell at line rate with 60-byte frames, one or two connections a port | 04337d7, f4e8d6a, fd59eb5, 2eaf872 |
| the same with three or more connections of a port taking turns | c3455d5 (seven in-flight entries, seven frame-path slots) |
| more than four hole closings waiting for walks overflowed the walk queue and dropped closing segments | b27ed31 |
| park or egress backpressure behind a replay ran the handles out and dropped segments | b27ed31, 04337d7 |
| bytes past a covered run or a later hole were dropped, and a forward past two open runs was clipped | cb13e59, 50ca7db, 032bb62, daeff99 |
| a forward past a run, a covering park or a takeover that found the stale-run buffer full was clipped or refused | 2512c61, 7cf2200 |
| a covering park that ended with a MAC error removed the runs that it covered | b71ce96, 6224b09 |
| a takeover continued another connection's open frame on egress | b5f6011 |
| a hole closing at full load held port A's MAC for 30 to 47 rx cycles (design review S3) | fceb97e, 92211ca, 5dc6bd8, 16e5e23 |
| a replayed segment whose slot was taken started from older frame fields | 61b8ac6 |
| tiny interleaved segments on many connections never locked the hunt | b5f6011 |
| a ring read that met a core reset could answer a word that was neither the value nor 0 | b5f6011 |
| a segment in error that cut a frame, or closed a hole, lost the frame of its retransmission | e887e9a, fceb97e |
| a repair followed by a loss hunted from phase 0 instead of the byte phase | 7b1a500 |

The test command passes its bench, coverage and mutant levels at 488072a
(18 of 18 bench items, 98.54% of lines and 97.67% of branches, 28 of 30
mutants and 15 of 20 in control), and `make model` passes at d78891f.

## Targets and results

Run 39's column holds the whole sign-off run on its final database and GDS
(at 809b436) and the project's scripts there, unless a row names another
run. Its ECO stage ran with `ECO_ROUTE=0`, so no repair or route followed
the detailed route apart from the finish stage's threshold swaps.

| Target | Specification | Run 39 (RTL of 7cf2200), final database | State |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.024 ns, slack >= 0 | -22.4 ps in func (7 of 70,204 endpoints, 60.5 ps in all, on the input paths from park_tready and replay_tvalid); TT +62.1, FF +104.6 ps; shift +4.25 ns | open (`tb/pending`, cartagena_rsm:slack) |
| hold at SS, TT and FF, both modes | slack >= 0 | worst +1.5 ps (shift, FF); func +13.6, +12.8 and +5.1 ps at SS, TT and FF | met |
| port budgets | MAC 512 ps, egress 410 ps, park and replay 563 ps, ring 5 ns | in the SDC; the setup misses above are port paths | open with setup |
| segments per two cycles, beats per cycle (replay drill) | at most 2.0 and 1.0 | 2.000 and 1.000 (workload run at e887e9a); the workload run passes at 488072a | met in the bench |
| rx_tready at line rate | never low while the MAC has a beat, also with 60-byte frames back to back | never low with 60-byte frames from one to four connections a port, at five phases of port B against port A, and at the closing hole at full load of design review S3, also with a second hole open; 6.56 core cycles a segment a port with three and four connections a port in turn. Low for 34 to 36 rx cycles only with one free handle on port A at a closing hole, which the integration notes allow (workload run at 488072a) | met in the bench |
| no data lost on legal input | every accepted byte delivered | every sign-off bench run passes, with the tests of every fault in the Function table, on the RTL and on the synthesized and final netlists (gatesim 24 of 24) | met |
| in-order latency | at most 20 core cycles | 20 counted from the MAC beat plus 2 cycles, an upper bound (bench at 5d4ae9a); 17 from the ingress FIFO read (`make bench_extra` at 85f82d7) | met, with no margin on the bound |
| skew per domain at SS | 80 ps | core_clk 68.6, rx_a 62.3, rx_b 59.7, ring 5.8 ps (extracted, project's clock tree check) | met |
| insertion delay at SS | 350 ps | core_clk 382.7, rx_a 346.7, rx_b 349.3, ring 347.8 ps (same check) | open for core_clk (`tb/pending`, clock_tree) |
| hold buffers | under 10% of cell area | 4.13% | met |
| idle power with the links quiet | at most 15% of full load | 3.27% (50.91 mW under load, 1.67 mW quiet, TT) | met |
| SLVT share | at most 32% of cells | 8.08% | met |
| utilization, aspect | 52%, 1.2:1 | 55.99% placed, 59.19% routed; aspect 1.1963, core 276.48 x 231.12 um in the frozen die of 280.80 x 235.44 um | open (`tb/pending`, utilization) |
| static IR drop | 3% per rail | VDD 0.60%, VSS 0.53% at 57.7 mW (static, the sign-off command) | met |
| layout checks | no open or short, no rule marker, DRC deck clean, LVS | placement, grid, DRC deck and LVS pass; the routing check finds one place, VSS and a signal net on M3 (spacing, end-of-line); the detailed route left 67 router markers (63 spacing on M2, 4 on M3) and no short | open (`tb/pending`, cartagena_rsm:routing) |
| slew and capacitance at SS, TT and FF | Liberty's 320 ps and pin limits | 587 pins over the slew limit at SS (31 at TT, 48 at FF, worst 423.8 ps), 1 pin over its capacitance limit | open (`tb/pending`, cartagena_rsm:electrical) |
| clock-pin slew at TT | 60 ps | 50.0 ps at worst, 0 of 33,817 clock pins over (both modes) | met |
| macro area | 9,799 um2 | 9,799 um2 (six macros) | met |
| size | synthesized cells at most 1.5 times the limits' 312,000 | 173,886 cells and 23,125.3 um2 at synthesis; the sign-off command's size check passes | met |
| scan | 24 chains of at most 1,400 flops, one domain each | 24 chains, one domain each, 33,817 scan flops: 19 core_clk chains of 1,489 or 1,490 flops, 2 chains of 1,348 in each rx domain, the ring chain of 124; 14.90 us a load at 100 MHz | open (`tb/pending`, floorplan.scan_length) |
| scan shift and four-state reset simulation | every chain shifts; no control output unknown after reset | 24 of 24 chains shift; 0 of 8 control outputs unknown after reset | met |
| netlists against the synthesized netlist and the RTL | equiv and rtl pass | both pass on the final netlist | met |
| coverage | 90% of lines and branches | 98.54% and 97.67% (test command at 488072a); coverage passes in run 39's whole run | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 15 of 20 in control (test command at 488072a), the same survivors in run 39's whole run; survivors 3, 16 and control 90, 92, 96, 99 and 109, with their reasons in `tb/pending` | met |

The block is about three times the planned size of about 50,000 placed
cells. The plan's own storage sets most of the flops: two 8-entry FIFOs of
264-bit words, the data queues of three sources, the input registers of six
SRAM wrappers, the connection slots of the frame path and the in-flight
table. RESYNC_CHECKS, the sizing parameter, moves the count by less than
synthesis scatter (run 01), so it is left at 8. Nothing was padded or cut.

## Open items

- Setup, slew and router markers of run 39: its ECO stage ran with
  `ECO_ROUTE=0`, so the finish stage's threshold swaps were the only repair
  after the route, and they left 102 paths under their 20 ps margin with no
  cell to swap (`tb/pending`, cartagena_rsm:slack, cartagena_rsm:electrical
  and cartagena_rsm:routing). The ECO stage with its route (`ECO_ROUTE=1`,
  the default) repairs slew, setup and hold on the extraction and routes
  the changed nets and the markers' nets again. It has not run on this RTL,
  so neither its result nor its memory on tiles of 14 cells is known; on
  the old RTL its route took 3 hours 6 minutes (run 27), and the finish
  stage's own route stopped on a pin without an access point (DRT-1231) in
  every start of run 28.
- Time: a pass from an empty build folder to a sign-off run with the ECO
  stage's route takes about ten hours on this host: 98 minutes to global
  routing on 8 threads (run 38), 4 hours 18 minutes of detailed route at
  14 threads (run 39), about 3 hours for the ECO stage's route (run 27),
  the finish and final stages (run 39: 67 minutes) and the sign-off run
  (run 39: 97 minutes at 10 cores, most of it the routing check). The route stage keeps a finished route beside a
  hash of its input, so a stage that stops after the router does not route
  again, but the router writes nothing between its iterations, so a route
  that is stopped starts again. A global route with M2 at 0.5 and M3 at 0.4
  moves a quarter of M2's demand up without overflow and with the same
  timing after its repair; whether it shortens the detailed route has not
  been measured (record 37).
- Utilization: the die is frozen at 280.80 x 235.44 um, and the mends
  since 3da74d3 added 1,536 um2 at synthesis, so the placed utilization is
  55.99% against 52 +- 1 (run 39). About 1,870 um2 less placed area would
  reach 53%. Cheaper implementations of the same function measured at
  synthesis give about 0.3 point; the rest would have to come from the
  placement repair's buffers on wide select nets (`tb/pending`,
  utilization).
- Clock insertion: core_clk's is 382.7 ps at SS against 350 (run 39; the
  other domains are at 346.7 to 349.3 ps). The latest core_clk sink passes
  ten stages, and one BUFx12f drives the four root gates spread across the
  die; a trunk with one driver for each root gate is the next step
  (`tb/pending`, clock_tree).
- Scan chains: 24 chains cannot hold the 33,817 flops at 1,400 or fewer,
  so the 19 core_clk chains hold 1,489 or 1,490 (`tb/pending`,
  floorplan.scan_length).
- Seven mutants survive at 488072a (3 and 16; control 90, 92, 96, 99 and
  109). Each changes no output, or only a cycle that no rule fixes, by the
  reasoning and scratch runs in `tb/pending`; none is proved.
- Two tests depend on timing: the reorder run's case r10 catches mutant 17
  only while the replay returns before the errored segment ends (buffer
  manager latency 10 to 100 cycles; the case uses 50), and the hunt run's
  stalled split entries catch mutant 1 through the egress stalls that seed
  8 draws.
- The bench is judged at RESYNC_CHECKS 8 only (`tb/pending`,
  bench_resync_checks).
- Release 1.0 needs a whole `make signoff` from a clean clone, which has
  not been made, and the block is not tagged.

## Using the repository

The test command, which CI runs, is

    signoff run signoff/cartagena_rsm.toml --only lock,design,bench,coverage,mutants

The `signoff` command is the project's sign-off and must be installed on the
machine. The project also needs Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`; the stages that
route need the allocator jemalloc (Debian's `libjemalloc2`), and `make
model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each checkpoint under `build/cartagena_rsm/`; a stage is redone when the content of its inputs changes. `eco` runs the ECO stage, which repairs setup and hold on the routed database with extracted parasitics and routes the changed nets again (with `ECO_ROUTE=0` it passes the routed database on unchanged), and the ECO finish stage, which swaps cells to SLVT on paths under 20 ps of setup margin and, without a route, cells on hold paths under 5 ps to a slower flavour, all on its own extraction (with `FINISH_ROUTE=1` it adds repeaters for slew, repairs hold and routes again). The stages that route need `ROUTE_MEMORY_GB` (36 GB) of memory and swap together and preload jemalloc (`ROUTE_MALLOC`, Debian's `libjemalloc2`), and stop before routing on a host without either; the router works on tiles of `ROUTE_TILE_GCELLS` (14) global-route cells. A route stage whose router finished keeps the route under `route_checkpoint/`, and takes it again when it is started again on the same global-routed database |
| `make views` | GDS, LEF and netlist of the final database, and for each of SS, TT and FF a Liberty model, SPEF and the func and shift SDC with the port budgets as numbers (`VIEW_RUN=NN` names the run in the SDC) |
| `make picture` | the layout picture with each class's worst setup path (`PICTURE_DB`, by default the final database; `PICTURE_SPEF` its parasitics, the global route's estimate when empty) in `reports/picture.png` |
| `make check` | floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make ci-place`, `make ci-check` | the flow through global placement and scan stitching, and on that database the floorplan and scan rules (utilization and keep-outs wait for `make check`), supply connections, unconstrained endpoints and constraints that match nothing |
| `make scripts` | the project's own checks on the finished block |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's checks |
| `make model` | the Murphi models of park and replay and of the engine pipeline |
| `.ci/run` | what CI runs, in an empty temporary build folder: the test command on every core but four, beside `make ci-place`, then `signoff --early` on the stitched database beside `make ci-check` |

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

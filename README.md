# Cartagena-RSM

Cartagena-RSM is the FCIP tunnel stream reassembler of a 100GbE SAN extension
analyzer. It takes both directions of one link from two MAC ports (128-bit
AXI4-Stream at 781.25 MHz), reassembles the TCP stream of every FCIP
connection at 976.5625 MHz, parks early segments in an external buffer
manager and replays them when the hole in front of them closes, and sends the
FC frames out on one 256-bit AXI4-Stream. It is one flat block,
`cartagena_rsm`, in ASAP7, with six SRAM macros.

![The routed block, cells coloured by unit, with each class's worst setup path](runs/run28_final_paths.png)

The picture is the final database of run 28 (RTL of 28e8814, route of
run 25, ECO stage of run 27, threshold swaps of run 28), drawn by
`flow/picture.py`: the six macros along the north edge with the
connection engine around them (blue), ingress A and B in the west and
south (orange, yellow), the merge at the centre (green), the frame path to
the east (purple), park and replay between them (teal), and the registers
and ring node in the south-east (red). The black lines are each class's
worst setup path at SS on the final extraction (`make picture`); the
merge's is the worst, at +10.0 ps.

**Status: not signed off.** The RTL has changed since the block was last
laid out. At commit 85f82d7 it mends nine faults found at the ports, each
with a bench test: a port fell behind line rate on minimum-size segments
(04337d7), the walk queue overflowed and a handle shortage behind a replay
dropped data (b27ed31), bytes past a covered run were dropped (cb13e59), a
takeover continued another connection's open frame, the hunt never locked
with tiny interleaved segments, and a ring read cut by a core reset could
return a mixed word (b5f6011), a segment with a MAC error lost the frame
that its retransmission carries (e887e9a, and fceb97e for a closing
segment, whose walk is now queued by a commit op after its clean end),
and the closing hole at full load of design review S3 stalled port A
(the same commit op parks the port's next segment onto the closed run).
A forward past a closed record 0 and the open run behind it retires both
records (50ca7db).

The RTL of 83f5371 (run 33) mends five more, again each with a bench
test that fails on the RTL before it:

- A segment over two holes: a forward retires every open run that it
  passes, and an early segment that reaches a later hole's end links to
  the run behind that hole and sends the runs that it covers to the
  stale-run buffer (032bb62, daeff99). Before, bytes in the hole between
  were dropped and the connection stalled.
- A live segment behind a forwarded replay of its connection: it is parked
  onto a closed new record instead of waiting in the merge (92211ca,
  5dc6bd8), so rx_a_tready stays high at the hole closing of design review
  S3 in either order of the live and replayed headers.
- A port's header service: the merge keeps each port's header in a
  register of its own and the engine takes a port's next live header in
  the hole stage of the one before (f4e8d6a, fd59eb5, 2eaf872), so a port
  with a backlog is served every four or six cycles, where it was six, or
  eight when the other port took the slot, and a backlog built at line
  rate is worked off.
- A repair followed by a loss was taken for a takeover and hunted from
  phase 0: a takeover now carries phase 0 in its fields, and a slot takes
  its phase from the fields in every case (7b1a500).
- A segment decided before the frame return of its connection's previous
  segment could start from older frame fields once other connections had
  taken its slot: the frame path now holds the slot of every connection
  with a segment in flight (61b8ac6).

At 83f5371 the test command passed (lock, design, bench 18 of 18,
coverage, mutants), and that change set reached global routing from an
empty build folder with setup +3.1 ps, hold +11.9 ps and no overflow
(run 33, flow of e177765).

At 16e5e23 a live segment in order behind a forwarded replay of its
connection is parked also when the connection still has records (run 34),
so the closing hole of design review S3 with a second hole open no longer
stalls port A.

The RTL of d78891f mends four more faults, each with a bench test that
fails on the RTL before it:

- Three or four connections a port taking turns with 60-byte frames: a
  port took one segment in 9.7 to 9.98 core cycles against the line's
  6.56, and rx_tready fell, because the four in-flight entries turned over
  in about 20 cycles once every segment needed one. The table now has
  seven entries and the frame path seven slots, an entry is written back
  in every slot and taken again in the cycle after the write, and the
  acceptance counts spare entries a cycle ahead (c3455d5; engine section,
  Forwarding). Both ports keep 6.56 cycles a segment with rx_tready never
  low, over 3,000 bytes a connection too.
- A forward past an open run, a covering park or a takeover that found the
  two-entry stale-run buffer full was clipped or refused and lost data.
  Each port now has a register for one deferred stale walk, and the port
  takes no live segment while it is in use (2512c61; engine section,
  Deferred stale walks).
- A covering park that ended with a MAC error lost the runs that it
  covered. Those runs now wait with their records in the same register
  until the segment has ended, and the repair puts them back (b71ce96).
- A live segment held back behind a replay that joined the run under
  replay to the next run marked that run covered, and its connection hung
  (6224b09).

The bench's failed candidate 8 of the hunt run now accepts the relock on
the first real header when the false candidate's verdict comes first, as
the frame section allows (b757ef1). The workload run's closing hole with
port A one handle short measures rx_a_tready there (34 to 36 low rx cycles)
and checks that nothing is lost, since the integration notes let the
engine hold a port that runs short of handles behind a replay.

Every sign-off bench run passes at d78891f, and `make model` passes (model
check section). At 679628f the test command passes its bench, coverage and
mutant levels (97.95% of lines, 97.32% of branches, 27 of 30 mutants and
14 of 20 in control). The change set adds 1,497 um2 at synthesis (23,086.6 um2
and 173,407 cells against 21,589.4 and 162,229 at 3da74d3), so the placed
utilization rises to 55.92% against the target's 52 +- 1 with the die
frozen, and the placement repair ends 79 ps short (run 35, open items).
Run 35 took the RTL of d78891f from an empty build folder to global
routing with the flow of e177765 (8 threads): the placement repair ended
at -79.0 ps (-89.9 ps placed, TNS -20.4 ns, worst in the engine's staged
hole records), the tree stage at -55.6 ps, and global routing's repair
reached -14.2 ps (TNS -0.14 ns, worst a park-stream port path) with hold
+7.8 ps and no overflow, at 59% with the tree's and the hold buffers. Run
36 took the RTL of 7cf2200, which differs only by seven unread flops
fewer, the same way: the placement repair ended at -148.7 ps (-156.7 ps
placed, TNS -38.1 ns, worst the frame return's match into the in-flight
entries' frame fields), the tree stage at -61.7 ps, and global routing's
repair reached -2.1 ps (TNS -2.1 ps) with hold +5.0 ps and no overflow. The
placement repair is therefore not stable on this RTL: three placements of
nearly the same netlist ended at -57.1, -79.0 and -148.7 ps. No layout of
this RTL has a detailed route, and the layout figures below are still
those of run 28 and its RTL of 28e8814 unless a row names a later run.

Run 36's global-routed database went into the detailed route: the
router's first iteration at 12 threads left 110,803 markers after 76
minutes, and the host's out-of-memory killer stopped it early in the
second (62.8 GB of memory and swap). Started again at 8 threads from the
snapshot, the stepped route stopped twice on flop pins without an access
point (DRT-1231); the stage now takes such a pin's net out, starts again
and keeps the pins for later starts (record 36, route memory and pin
access). The route had not finished when these figures were written. On
the global-routed database the project's clock tree check reads every
domain's insertion at SS over 350 ps (core_clk 397.3 ps), and the scan
chains of core_clk hold 1,490 flops against the plan's 1,400 (open
items).

The layout of run 28 was built as follows. Run 25 took the RTL of 28e8814
with the flow of 203d3e7 from an empty build folder to its first finished
detailed route (3 hours 52 minutes, 58.3 GB of memory and swap at peak);
run 27's ECO stage (fe3484b) repaired it on its extraction and routed the
changed nets again (3 hours 6 minutes); and run 28's ECO finish stage
(55e73be, `FINISH_ROUTE` at 0) swapped 868 data cells on the paths under
20 ps of setup margin to their SLVT flavour, which changes no wire, so
that the repair is timed on the extraction itself.

The sign-off command's whole run on run 28's final database (commit
1376c43) ends SIGNOFF FAIL. Setup and hold are met at SS, TT and FF in
both modes (setup at SS +7.8 ps, hold at FF +5.0 ps), where run 27's
layout read -73.0 ps of setup at SS (172 endpoints); 23 checks pass,
among them placement, grid, macros, power, IR drop, the DRC deck,
equivalence with the synthesized netlist, structure, crossings, bench,
coverage, mutants and every timing check. What is not met:

- Slew (27 pins over 320 ps at SS, worst 342.4 ps, clock-gate SE pins at
  the far end of scan-enable nets), and LVS and routing (3 M2 shorts and
  2 M3 spacing markers to VSS), all left by run 27's ECO route. They need
  nets routed again, which the finish stage does with `FINISH_ROUTE` at 1
  (15 halfway repeaters, one hold buffer, the nets of the 88 ECO route
  markers); in run 28 its router stopped on a new pin without an access
  point (DRT-1231) in each of three starts, and that route was left for a
  later session. Rows of `tb/pending`.
- RTL comparison (`rtl`), run for the first time: 13,921 of 30,707
  registers of the final netlist are not matched to the RTL's, 5 differ
  and 39 are undecided, while the comparison with the synthesized netlist
  passes. Traced in run 31 to registers that synthesis merged, mended in
  synthesis since 27268cf; a row of `tb/pending` until a layout of it is
  checked.
- Gate-level runs failed in that whole run at the first ring access from
  random or all-ones start: the bench read the ring node's power-up
  output as a frame (the RTL bench fails the same way from all-ones
  state). The bench now drops it (1b70942), and the function groups at
  that commit pass, gatesim 24 of 24; the whole run was not repeated.
- The project's own clock tree check: core_clk insertion 366.3 ps at SS
  against 350 (the other clocks 315.4 to 320.2 ps, skew at most 73.8 ps),
  after three tree reworks (`tb/pending`, clock_tree).

The hand-off views of run 28's final database are built by `make views`
(`VIEW_RUN=28`), and `runs/signoff.csv` holds the whole run's figures.
The layout figures in this file come from commits 1376c43 and 1b70942
unless a row names another; bench figures name their commit.

Run 28's build folder is no longer on any host, nor run 29's (a rebuild
of the same RTL whose detailed route stopped after iteration 3 at the end of
its session). Run 30 ran on another new host: synthesis and placement of the
RTL at 1bfe14f, with the committed flow. The ECO stage, which now splits
every net within 30 ps of the slew limit (9b599fa), has not yet run on a
route.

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
| core clock, setup at SS, RTL with the mends of 1bfe14f | as above | -17.9 ps placed (TNS -0.21 ns), worst in the frame path's assembler and the engine's new acceptance terms; not routed | 30 at 1bfe14f | superseded by run 31 |
| core clock, setup at SS, RTL of 85f82d7 with the synthesis of run 31 | as above | -2.6 ps placed (TNS -3.6 ps, 52.91%); -19.6 ps after the tree stage (TNS -0.43 ns); +0.8 ps after global routing's setup and hold repair (TNS 0, 0 overflow, hold +11.8 ps); detailed route not finished | 32 at e177765 | open until a finished route |
| core clock, setup at SS, RTL of 83f5371 (five more mends) | as above | -44.8 ps placed (TNS -2.85 ns; worst in ingress A's rx skid select, a buffer chain of the placement repair, then the frame path's egress ring and the engine's repair_end); -44.0 ps after the tree stage (TNS -4.29 ns); +3.1 ps after global routing's setup and hold repair (TNS 0, 0 overflow, hold +11.9 ps, 53.3% placed utilization); detailed route not made | 33 at 4daef6e (same RTL), flow of e177765 | open until a finished route |
| core clock, setup at SS, RTL of 3da74d3 (park behind a replay on connections with records) | as above | +8.9 ps after the placement repair, -4.7 ps placed (TNS -4.7 ps, 53.3%); -8.4 ps after the tree stage; -71.7 ps at global routing before its repair (1,033 endpoints), +2.9 ps after its setup and hold repair (TNS 0, 0 overflow, hold +12.0 ps; worst in the engine, then the merge at +4.3 ps); detailed route not made | 34 at 3da74d3, flow of e177765 | open until a finished route |
| core clock, setup at SS, RTL of d78891f (seven in-flight entries, deferred stale walks) | as above | -79.0 ps after the placement repair (232 failing endpoints), -89.9 ps placed (TNS -20.4 ns; worst in the engine's staged hole records, the handle bitmaps and ingress B's parser); -55.6 ps after the tree stage (TNS -12.4 ns); -117.1 ps at global routing before its repair (2,550 endpoints), -14.2 ps after its setup and hold repair (TNS -0.14 ns; worst a park-stream port path into park_out, then the frame path's CRC load at -3.6 ps), hold +7.8 ps, 0 overflow, 1,689,173 um of wire, 37,703 um2 (59%) | 35 at d78891f, flow of e177765 | open |
| core clock, setup at SS, RTL of 7cf2200 (runs bit removed) | as above | -148.7 ps after the placement repair, -156.7 ps placed (TNS -38.1 ns; worst the frame return's connection match into the in-flight entries' frame fields, then ingress B's lane rotation); -61.7 ps after the tree stage (TNS -11.2 ns); -134.4 ps at global routing before its repair (2,253 endpoints), -2.1 ps after its setup and hold repair (TNS -2.1 ps), hold +5.0 ps, 0 overflow, 1,692,723 um of wire, 37,821 um2 (59%) | 36 at 7cf2200, flow of e177765 | open |
| core clock, setup at SS, routed block after the ECO route and the threshold swaps, sign-off command | as above | run 27 (ECO route): -73.0 ps (172 endpoints, TNS -2.88 ns); run 28 (868 cells swapped to SLVT on paths under 20 ps, no wire changed): +7.8 ps at SS (func; TT +98.6, FF +140.9 ps; shift +4.22 ns), every endpoint met, where the flow's own extraction reads +10.0 ps | 27 and 28 at 1376c43 (flow of 55e73be, route of run 25, ECO stage of fe3484b) | met |
| rx clocks, setup at SS | 1.28 ns | rx_a +110.0 ps, rx_b +0.5 ps placed | 13 at 2036cd4 | met when placed |
| hold at SS, TT, FF, both modes | clean | sign-off command on run 27's layout: every corner and mode met, worst +5.0 ps at FF in both modes; on run 28's: every corner and mode met, worst +5.0 ps at FF in both modes (func SS +21.6, TT +20.0; shift SS +17.2, TT +19.9 ps) | 27; 28 at 1376c43 | met |
| segments per two cycles (replay drill) | bench_segment_cycles <= 2.0 | 2.000 | workload run at e887e9a | met |
| beats per cycle (replay drill) | bench_beat_cycles <= 1.0 | 1.000 | workload run at e887e9a | met |
| rx_tready at line rate | never low while the MAC has a beat, also with 60-byte frames back to back | 60-byte frames with 1 to 6 payload bytes, one or two connections a port: no low cycle, also at five phases of port B against port A with two connections a port in turn; a port with a backlog of 60-byte frames takes one segment in 5.08 core cycles against the line's 6.56 with the other port at line rate, and 5.000 with both ports back to back; closing hole at full load (design review S3) at buffer manager latencies 2 to 6, with the replay decided before or after port A's next header, and with a second hole open: no low cycle (40 to 44 rx cycles in six of ten phases each at 3089f2c and aff87a4). Three and four connections a port in turn, 200 segments a port and 3,000 bytes a connection: no low cycle, 6.56 core cycles a segment a port (9.72 to 9.98 with the four in-flight entries of 3da74d3), also beside a replay of 200 64-byte segments a port (a scratch copy of the bench at c3455d5, not a committed test). Not met with one free handle on port A at a closing hole (34 to 36 rx cycles, measured by the workload run) | workload run at d78891f (`signoff run --only lock,design,bench,coverage,mutants`) | met, apart from the one-handle case that the integration notes allow |
| no data lost on legal input | every accepted byte delivered | walk queue full, handles short behind a replay, bytes past a covered run, takeover, tiny-segment hunt, an error that cuts a frame before its length is known, a closing segment with a MAC error, a retransmission that covers a run under replay and the next run, an early or in-order segment over two holes, a repair followed by a loss, a replayed segment whose slot other connections took: their tests pass. A forward, covering park or takeover that finds the stale-run buffer full defers its stale walk and holds its port (engine section, Deferred stale walks), and a park over runs that ends with a MAC error leaves them in the records: the backpressure run's eight to ten connections passing their runs while the buffer manager takes no request, and the errors run's covering parks in error, deliver every byte, and so does the resync run's held-back segment that joins the run under replay to the next run. A replayed segment that came back early (a protocol error) is still clipped when the buffer is full (engine section, Closing and retiring records) | every sign-off run at d78891f | met in the bench |
| in-order latency | <= 20 core cycles | 20 counted from the MAC beat plus 2 cycles (an upper bound), bench at 5d4ae9a; 17 from the ingress FIFO read (bench probe, `make bench_extra` at 85f82d7, whose fill-during-replay run passes too) | run 32 | met, with no margin on the bound |
| skew per domain, SS | 80 ps | core_clk 60.8, rx_a 62.5, rx_b 59.7, ring 3.4 on run 36's global-routed database (placement estimates); core_clk 73.8, rx_a 41.7, rx_b 36.9, ring 5.0 on run 28's routed block (project's clock tree check, extracted, derates, SRAM pins included) | 36 at 7cf2200; 28 at 1376c43 | met on both |
| insertion delay, SS | 350 ps | core_clk 397.3, rx_a 361.5, rx_b 364.3, ring 366.2 on run 36's global-routed database (RTL of 7cf2200, placement estimates, same check); core_clk 366.3, rx_a 319.4, rx_b 320.2, ring 315.4 on run 28's routed block (extracted) | 36 at 7cf2200; 28 at 1376c43 | open (every domain) |
| hold buffers | under 10% of cell area | 3.94% of standard-cell area (13,543 BUFx2) on the final database | 28 at 1376c43 | met |
| idle power with the links quiet | at most 15% of full load | 3.20% (49.50 mW under load, 1.59 mW quiet; TT, extracted parasitics of the routed block, activity from the workload and quiet runs) | 28 at 1376c43 | met |
| SLVT share | at most 32% of cells | 6.91% of 160,820 cells on the final database (6.37% before the threshold swaps) | 28 at 1376c43 | met |
| utilization, aspect | 52%, 1.2:1 | 55.92% placed on the RTL of d78891f (run 35), 53.33% on that of 3da74d3 (run 34), 52.02% on that of 28e8814 (run 28, 54.96% routed); aspect 1.1963; core 276.48 x 231.12 um inside the frozen die of 280.80 x 235.44 um | 35 at d78891f; 34; 28 at 1376c43 | open (`tb/pending`) |
| static IR drop | 3% per rail | VDD 0.38% (2.67 mV), VSS 0.31% (2.18 mV) at 42.8 mW (workload at TT, supplies fed at their 26 pin shapes on M7, macros at their Liberty power), sign-off command | 28 at 1376c43 | met |
| layout checks | no open or short, no rule marker, DRC deck clean, LVS | sign-off command on run 28's layout (the ECO route of run 27; the swaps change no wire): placement, grid and macros pass; DRC deck passes on the 140 of 696 windows that it draws; routing 2 M3 spacing markers to VSS and 3 M2 shorts, no open; LVS 3 shorts on M2 (the router markers that the ECO route left) | 27; 28 at 1376c43 | open (`tb/pending`) |
| clock-pin slew at TT | 60 ps (ASAP7) | met on run 27's and run 28's layouts (the ECO stage's repeater on the engine leaf whose 8 pins read 164.2 ps in run 26) | 27; 28 at 1376c43 | met |
| slew at SS, TT, FF | Liberty's 320 ps | 27 pins over at SS, 15 at TT, 16 at FF (worst engine/_53411__split34/SE, 342.4 ps at SS: clock-gate SE pins at the far end of scan-enable nets, and long data nets); the finish stage's repeaters for them wait for its route, and the ECO stage now splits every net within 30 ps of the limit (9b599fa; on run 29's snapshot after iteration 0 the worst pin then read 287.9 ps, before any route) | 27; 28 at 1376c43; 29 | open (`tb/pending`) |
| port budgets | MAC 512 ps, egress 410 ps, park and replay 563 ps, ring 5 ns | in the SDC; every port path met at every corner in both modes in the sign-off command's timing of the routed block | 28 at 1376c43 | met |
| macro area | 9,799 um2 | 9,799 um2 (six macros) | 13 | met |
| size | synthesized cells at most 1.5 times the limits' setting of 312,000 | 173,886 cells and 23,125.3 um2 at synthesis with every flop kept (run 36; 162,229 and 21,589.4 um2 in run 34); the sign-off command's size check passes on run 36's global-routed database (147,081 cells, buffers and ties aside), where placement, grid and macros pass too | `signoff run -D layout=5_1_global_route --only size,placement,macros,grid` at fe06ca8 | met |
| scan | 24 chains of at most 1,400 flops, one domain each | 24 chains, one domain each, 33,817 scan flops: 19 core chains of 1,489 or 1,490 flops (over the limit), rx chains of 1,348, the ring chain of 124; 14.90 us a load at 100 MHz (run 36 at 7cf2200, global routing). The shift simulation through every chain last ran on run 28's final netlist (30,788 flops) | 36 at 7cf2200; 28 at 1376c43 | open (`tb/pending`, floorplan.scan_length) |
| four-state reset simulation | no control output unknown after reset | 0 of 8 unknown on the final netlist | 28 at 1376c43 | met |
| bench on the netlists (gatesim) | every run passes on the synthesized and final netlists, from random and all-ones starts | the whole run at 1376c43 failed every test at the first ring access from random or all-ones start (the bench read the ring node's power-up output as a frame; the RTL bench fails the same way from all-ones state); with the bench fix of 1b70942, 24 of 24 pass (`signoff run --only bench,coverage,mutants,gatesim`) | 28 | met at 1b70942, function groups only |
| netlists against the synthesized netlist and the RTL | equiv and rtl pass | on run 36's global-routed database (RTL of 7cf2200, after scan, the placement repair, the tree and global routing's repair): equiv passes, and rtl proves 688 of 688 outputs, 33,769 of 33,769 registers' next states, their clocks and resets and 962 of 962 macro inputs equal to the RTL; structure and crossings pass there too. On run 28's final netlist rtl failed (13,926 of 30,707 registers unpaired), before synthesis kept every flop | `signoff run -D layout=5_1_global_route --only equiv,rtl,structure,crossings` at 448690f; 28 at 1376c43 | met on the global-routed database; the final database is not built |
| coverage | 90% of lines and branches | 98.54% of lines and 97.67% of branches at 488072a; 97.95% and 97.32% at 679628f | `signoff run --only lock,design,bench,coverage,mutants` at 488072a and at 679628f (run 35) | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 15 of 20 in control at 488072a (one more control mutant proved equivalent); 27 of 30 and 14 of 20 at 679628f. Survivors 3 and 16 (the merge's take_second and its clock enable) and control 90 (an in-flight hit on entry 4 ignored, which only delays an acceptance), 92, 96, 99 and 109, whose reasons stand in `tb/pending` | `signoff run --only lock,design,bench,coverage,mutants` at 488072a | met |

The block is about three times the planned size of about 50,000 placed
cells. The plan's own storage sets most of the flops: two 8-entry FIFOs of
264-bit words (4,224 flops), the data queues of three sources, the input
registers of six SRAM wrappers, the per-source contexts of the frame path
and the in-flight table. RESYNC_CHECKS, the sizing parameter, moves the
count by less than synthesis scatter (run 01), so it is left at 8. Nothing
was padded or cut.

## Open items

- Layout: the RTL of d78891f reached global routing in run 35 at -14.2
  ps of setup, and that of 7cf2200 in run 36 at -2.1 ps, where runs 33 and
  34 reached +3.1 and +2.9 ps. Run 36's detailed route was started from
  its global-routed database (record 36, route memory and pin access) and
  had not finished at this commit. The
  placement repair leaves 79 ps (run 34: met). The worst placed path runs
  from the repair's undo kind through the record edit into the staged hole
  records (-89.9 ps, a node of 33 loads left at 268 ps of slew), then the
  handle bitmaps and ingress B's parser, so setup closure at placement
  comes before a detailed route. A detailed route
  takes about four hours more (run 34's iteration 0 alone took 80 minutes
  at 12 threads), longer than the rest of a working session on this
  machine, so the route stage writes snapshots and goes on from them where
  the build folder survives.
- Utilization: the die is frozen at 280.80 x 235.44 um with the targets,
  and the mends since run 28 have added function, so the placed
  utilization is 55.92% at d78891f against 52 +- 1 (run 35). The standard
  cells grow by 12% from synthesis through scan and the placement repair,
  most of it in repair_design's buffers on select nets of 30 to 40 loads
  (1,748 um2 on run 34's database, 6,247 load-slew buffers). Recovering
  area on paths with slack (repair_timing -recover_power) gave back 265
  um2 on run 34's database but ruined the failing paths of run 35's, and
  is not used. Nothing of the function is to be cut to meet the figure.
  Cheaper implementations measured at synthesis give about 0.3 point (one
  write-data register shared by both ports' banks of a kind, no flops for
  62 unread bits), and writing the hole word through to its bank instead
  of holding it in every in-flight entry would give about 1.2 points more
  but changes the engine's pipeline rules (`tb/pending`, utilization). No
  change found so far reaches 53% without the placement repair's buffers.
- Scan chains: the 24 chains cannot hold the 33,817 flops at 1,400 or
  fewer; the 19 core_clk chains hold 1,490 (`tb/pending`,
  floorplan.scan_length).
- The reported input of the port-service fault (both ports at line rate,
  two connections a port in turn, independent rx phases) did not drop
  rx_tready on the bench at 3089f2c in several hundred phase choices; the
  committed test shows the cause through a backlogged port instead, and
  keeps five line-rate phases of that input as a regression.
- A live segment in order behind a forwarded replay of its connection is
  parked, also on a connection with records (the workload run's closing
  hole with a second hole open passes). One whose port is short of handles,
  or that would need a fifth record, is still forwarded and waits for the
  replay's beats (engine section, Segments behind a replay). The workload
  run's closing hole with port A one handle short prints how long
  rx_a_tready is low there (34 to 36 rx cycles) and checks that nothing is
  lost, and the resync run sends the fifth record. A port hold and serving
  the replay first were both tried and made it worse or moved the stall to
  port B (run 34).
- Control mutant 90 (an in-flight hit on entry 4 ignored at the
  acceptance) survives at 488072a. It only delays an acceptance while no
  spare entry is left, which scratch runs reached only with the egress
  throttled, and no rule of the specification fixes that cycle
  (`tb/pending`). Mutant 18 is caught since 94338b0 by the backpressure
  run's early replay past an open run with the stale-run buffer full; that
  case needs a buffer manager that answers a handle with later bytes.
- The bench is judged at RESYNC_CHECKS 8 only (`tb/pending`,
  bench_resync_checks).
- Routing of the ECO finish stage (`FINISH_ROUTE` at 1): its repeaters for
  the 27 slew pins, one hold buffer and the nets of the ECO route's 88
  markers (the 3 shorts and 2 spacing markers among them). In run 28 the
  router stopped with DRT-1231 on a new pin of an untouched net in each of
  three starts (`merge/source_b.entries[100]/D`,
  `merge/source_a.entries[135]/D`, `engine/entry_records_bits[917]/SE`),
  each after a new pin access and part of its incremental pass, and the
  incremental pass again leaves some tens of thousands of markers for the
  marker passes (run 27: 52,394, then two hours of marker passes). An ECO
  route therefore takes longer than what is left of a session after the
  repairs; a route that writes its database at a set time and resumes, or
  one that takes out the wires of every net on the stopped pins' cells
  beforehand, are the next steps. The route stage needs 60 GB of memory
  and swap together (58.3 GB measured in run 25), and a detailed route
  from the global-routed database takes about four hours at 14 threads.
- Once that route is in, the threshold swaps are to be repeated on its
  extraction (the stage does so after the repeaters), and the whole
  sign-off run repeated with the bench of 1b70942.
- RTL comparison: synthesis merged 665 flops that the RTL writes apart
  with equal data, and the `rtl` check could not pair the registers
  around them (run 31). Synthesis now keeps every flop, the synchronizer
  stages are a packed array, and six flops that loaded a constant are
  constants, so the check proves every register, output and macro input
  on run 36's global-routed database (33,769 registers). The core outline
  is now a fixed setting at the frozen 276.48 x 231.12 um (366ce9d), so
  the extra flops raise the utilization; the check has not run on a
  finished layout.
- Clock insertion: every domain over 350 ps at SS on run 36's
  global-routed database (core_clk 397.3 ps, placement estimates);
  core_clk 366.3 ps on run 28's routed block; the tree stage's latest core_clk sink reads 393.2 ps on the
  RTL of 3089f2c and 381.8 ps on that of 83f5371 (run 33, placement
  estimates). The latest sink's path passes ten stages, and groups of 12
  or 16 leaf gates under each tree buffer in place of 8 left it at 394.7
  and 413.2 ps (run 33), so cluster size is not the lever; a trunk with one
  driver for each root gate is the next step.
- A route stage started again on a snapshot steps the router as the ECO
  stage does (one incremental pass, then passes around the markers). In
  run 36 it stopped on flop pins without an access point (DRT-1231) in
  each of its first two starts, and its fourth start, with the nets of
  those eight pins taken out, met eleven new ones by 40% of its pass, so
  this way of resuming may not converge; a route in one start at 12
  threads is the alternative.
- Seven mutants survive the draw at 488072a (3 and 16; control 90, 92, 96,
  99 and 109), each changing no output, or only a cycle that no rule
  fixes, by the reasoning and scratch runs in `tb/pending`; none is
  proved.
- Two of the new tests depend on timing: the reorder run's case r10
  catches mutant 17 only while the replay returns before the errored
  segment ends (buffer manager latency 10 to 100 cycles; the case uses
  50), and the hunt run's stalled split entries catch mutant 1 through
  the egress stalls that seed 8 draws.
- Release 1.0 needs a whole `make signoff` from a clean clone, which takes
  longer than a session on this machine (about an hour to global routing,
  four hours of detailed routing, three of the ECO stage), so it has not
  been made, and the block is not tagged.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each checkpoint under `build/cartagena_rsm/` (`eco` runs the ECO stage, which repairs setup and then hold on the routed database with extracted parasitics and routes the changed nets again, and the ECO finish stage, which swaps cells to SLVT on the paths under 20 ps of setup margin on its own extraction, and with `FINISH_ROUTE=1` adds repeaters for slew, repairs hold and routes again); a stage is redone when the content of its inputs changes. The route stage needs 60 GB of memory and swap together (`ROUTE_MEMORY_GB`) and stops before routing on a host with less; global routing is reached in about an hour on 12 threads (run 20). Detailed routing takes longer than the rest of a working session, so the router writes the database after each iteration under `route_snapshots/`, and the stage, started again on the same global-routed database, goes on from the newest snapshot |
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

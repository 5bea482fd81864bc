# Cartagena-RSM

Cartagena-RSM is the FCIP tunnel stream reassembler of a 100GbE SAN extension
analyzer. It takes both directions of one link from two MAC ports (128-bit
AXI4-Stream at 781.25 MHz), reassembles the TCP stream of every FCIP
connection at 976.5625 MHz, parks early segments in an external buffer
manager and replays them when the hole in front of them closes, and sends the
FC frames out on one 256-bit AXI4-Stream. It is one flat block,
`cartagena_rsm`, in ASAP7, with six SRAM macros.

![Placed block, cells coloured by unit](runs/placed_units.png)

The picture is the placed database of run 07 (commit d3f2f39): the six
macros along the north edge, ingress A and B on the west edge (orange,
yellow), the connection engine around the macros (blue), the merge at the
centre (green), the frame path to the east (purple), the registers (red).

**Status: not signed off.** The RTL is complete and placed at full size, but
timing is not closed, no routed database has been signed off, and RTL freeze
is not declared. Every open item is listed in `tb/pending` and below.

## Targets and results

Figures come from the runs named; bench figures from
`signoff run signoff/cartagena_rsm.toml --only design,bench` at commit
f0749f0, layout figures from run 07 (placed database, slow corner,
estimated wires, ideal clocks) at commit d3f2f39, and tree figures from
run 06 on the first placed database.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.024 ns, slack >= 0 | -1,241 ps after placement, before timing repair (TNS -3,855 ns) | 07 | open |
| rx clocks, setup at SS | 1.28 ns | rx_a +157 ps, rx_b -90 ps | 07 | open (rx_b) |
| hold at SS, TT, FF, both modes | clean | not yet measured on a routed database | | open |
| segments per two cycles (replay drill) | bench_segment_cycles <= 2.0 | 2 | bench | met |
| beats per cycle (replay drill) | bench_beat_cycles <= 1.0 | 1 | bench | met |
| in-order latency | <= 20 core cycles | 20 | bench | met, with no margin |
| skew per domain, SS | 80 ps | core_clk 181.6 ps; rx 5.4 and 13.8; ring 2.3 | 06 | open |
| insertion delay, SS | 350 ps | core_clk 499.6 ps; rx 168.7 and 202.8; ring 177.8 | 06 | open |
| hold buffers | under 10% of cell area | 5.64% (hold not fully repaired) | 06 | open |
| idle power with the links quiet | at most 15% of full load | 25.05% (10.88 of 43.43 mW, TT) | 06 | open |
| SLVT share | at most 32% of cells | 7.41% | 06 | met on that run |
| utilization, aspect | 52%, 1.2:1 | 50.7% of 276.48 x 231.12 um after placement, 1.20 | 07 | open until a routed run (the floorplan is sized for 52% at the end) |
| static IR drop | 3% per rail | not yet measured | | open |
| port budgets | MAC 512 ps, egress 410 ps, park and replay 563 ps, ring 5 ns | in the SDC; `signoff --early` passes sdc, constrained, exceptions | 07 | budgets set, slack open |
| macro area | 9,799 um2 | 9,799 um2 (six macros) | 07 | met |
| size | about 50,000 placed cells | 152,137 cells at synthesis, 28,892 flops | 07 | off by a factor of about 3, see below |
| scan | 24 chains of at most about 700 flops, one domain each | 24 chains, one domain each, up to 1,343 flops | 07 | open (length) |

The block is about three times the planned size. The plan's own storage sets
most of the flops: two 8-entry FIFOs of 264-bit words (4,224 flops), the data
queues of three sources, the input registers of six SRAM wrappers, the
per-source contexts of the frame path and the in-flight table. RESYNC_CHECKS,
the sizing parameter, moves the count by less than synthesis scatter (run 01),
so it is left at 8. Nothing was padded or cut.

## Open items

- Setup timing at SS after placement (run 07), the clock tree's insertion and
  skew on core_clk, hold at every corner in both modes, routing, GDS and the
  full sign-off run have not been closed; `make signoff` has not completed.
- Idle power: the rx-domain capture and FIFO write flops and the replay
  port's flops run with the links quiet.
- The four-state reset simulation shows unknown scan_out bits, because chains
  end on datapath flops without a reset.
- The resync run fails and is listed in `tb/pending`: a loss on a connection
  whose frame-path slot other connections have taken does not cut its open
  frame, so the replayed bytes continue it and it leaves looking good; after a
  loss for want of a free handle the hunt can miss frames. The other nine
  runs pass.
- The latency figure counts from the MAC beat minus the smallest crossing
  latency (2 cycles), as the bench reads the definition; read as adding that
  latency, the figure would be 24 against 20. The definition must be settled.
- Coverage and mutants are not yet in CI.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to each checkpoint under `build/cartagena_rsm/`; a stage is redone when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC |
| `make check` | floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scripts` | the project's own checks on the finished block |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's checks |
| `make model` | the Murphi models of park and replay and of the engine pipeline |
| `.ci/run` | what CI runs |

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

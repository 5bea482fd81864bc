# Cartagena-RSM

Cartagena-RSM is the FCIP tunnel stream reassembler of a 100GbE SAN extension
analyzer. It takes both directions of one link from two MAC ports (128-bit
AXI4-Stream at 781.25 MHz), reassembles every FCIP connection's TCP stream at
976.5625 MHz, parks early segments in an external buffer manager and replays
them when the hole before them closes, and sends the FC frames out on one
256-bit AXI4-Stream. It is one flat block, `cartagena_rsm`, in ASAP7, with six
SRAM macros.

Status: trial netlist in progress; no figure below is measured yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock period | 1.024 ns | not yet run | |

## Building

The project needs the tools installed on the build machine: Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make
model`) and the `signoff` command, which is the project's sign-off.


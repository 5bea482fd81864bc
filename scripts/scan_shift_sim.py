"""Scan shift through every chain of a Cartagena-RSM netlist, in Icarus with the kit's cell models.

Run as: python3 scripts/scan_shift_sim.py NETLIST_OR_ODB CHAIN_REPORT [SCRATCH]
CHAIN_REPORT is the stitching report of the flow (reports/scan_chains.txt beside the database).
"""

import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

CHAINS = 24
CLOCKS = ("core_clk", "rx_a_clk", "rx_b_clk", "ring_clk")
RESETS = ("core_rst_n", "rx_a_rst_n", "rx_b_rst_n", "ring_rst_n")
TEST_PERIOD_NS = 10.0
EXTRA_CYCLES = 100


def chains(report):
    """{index: length} from the stitching report, one chain a line: scan_in[i] scan_out[i] clock length first last."""
    if not report.is_file():
        raise netlist_sim.CannotRun(f"no chain report {report}")
    lengths = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S+\s+(\d+)\s", line)
        if not match or match.group(1) != match.group(2):
            raise netlist_sim.CannotRun(f"cannot read the chain report line: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise netlist_sim.CannotRun(f"the chain report lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def bench(ports, lengths, file):
    cycles = max(lengths.values()) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module bench;", "  reg test_clk = 1'b0;", f"  reg [{CHAINS - 1}:0] scan_in = 0;",
             f"  reg [{CHAINS - 1}:0] sent [0:{cycles + 1}];", "  integer length [0:23];", "  integer errors [0:23];",
             "  integer known [0:23];", "  integer edges = 0;", "  integer seed = 7;", "  integer chain;", "  reg expected;"]
    connections = []
    for direction, width, name in ports:
        if name in CLOCKS:
            connections.append(f".{name}(test_clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] port_{name};")
            connections.append(f".{name}(port_{name})")
    if not {"scan_in", "scan_out", "scan_en", *CLOCKS, *RESETS} <= {name for _, _, name in ports}:
        raise netlist_sim.CannotRun("the netlist lacks a clock, reset or scan port")
    lines.append(f"  cartagena_rsm dut ({', '.join(connections)});")
    lines.append(f"  always #{TEST_PERIOD_NS / 2} test_clk = ~test_clk;")
    lines.append("  initial begin")
    for index, length in sorted(lengths.items()):
        lines.append(f"    length[{index}] = {length}; errors[{index}] = 0; known[{index}] = 0;")
    lines += ["    sent[1] = $random(seed);", "    scan_in = sent[1];", "  end",
              "  always @(posedge test_clk) edges = edges + 1;",

              # after e edges the last flop holds the bit sent before edge e - length + 1, inverted once a flop
              "  always @(negedge test_clk) begin",
              "    for (chain = 0; chain < 24; chain = chain + 1) begin",
              "      if (edges < length[chain]) begin",
              "        if (port_scan_out[chain] !== 1'bx) known[chain] = known[chain] + 1;",
              "      end else begin",
              "        expected = sent[edges - length[chain] + 1][chain] ^ (length[chain] % 2);",
              "        if (port_scan_out[chain] !== expected) begin",
              "          if (errors[chain] == 0) $display(\"MISMATCH chain %0d after %0d edges: %b, expected %b\", chain, edges, port_scan_out[chain], expected);",
              "          errors[chain] = errors[chain] + 1;",
              "        end",
              "      end",
              "    end",
              f"    if (edges == {cycles}) begin",
              "      for (chain = 0; chain < 24; chain = chain + 1)",
              "        $display(\"CHAIN %0d length %0d errors %0d known_early %0d\", chain, length[chain], errors[chain], known[chain]);",
              "      $display(\"DONE\");",
              "      $finish;",
              "    end",
              "    sent[edges + 1] = $random(seed);",
              "    scan_in = sent[edges + 1];",
              "  end",
              "endmodule"]
    file.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    if len(sys.argv) not in (3, 4):
        print("FAIL: usage scan_shift_sim.py NETLIST_OR_ODB CHAIN_REPORT [SCRATCH]")
        return 2
    scratch = Path(sys.argv[3] if len(sys.argv) == 4 else "build/checks/scan_shift")
    lengths = chains(Path(sys.argv[2]))
    files, ports = netlist_sim.prepare(sys.argv[1], scratch)
    flops = sum(1 for _ in re.finditer(r"^\s*sim_SDF\w+\s", (scratch / "netlist.v").read_text(), re.M))
    print(f"{flops} scan flops in the netlist, {sum(lengths.values())} on the {CHAINS} chains of the report")
    if flops != sum(lengths.values()):
        print("FAIL: the chains of the report do not hold every scan flop of the netlist")
        return 1

    cycles = bench(ports, lengths, scratch / "bench.v")
    output = netlist_sim.icarus(files, scratch / "bench.v", scratch, 60)
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    results = {int(index): (int(length), int(errors), int(known)) for index, length, errors, known
               in re.findall(r"^CHAIN (\d+) length (\d+) errors (\d+) known_early (\d+)$", output, re.M)}
    if "DONE" not in output or sorted(results) != list(range(CHAINS)):
        print(f"FAIL: the simulation ended before it reported every chain, see {scratch / 'run.log'}")
        return 2

    passed = 0
    for index, (length, errors, known) in sorted(results.items()):
        good = errors == 0 and known == 0
        passed += good
        print(f"{'PASS' if good else 'FAIL'} chain {index}: {length} flops, {cycles} shift cycles, "
              f"{errors} wrong bits after {length} cycles, {known} known bits before")
    print(f"FIGURE scan_chains_shifted {passed}")
    print(f"{'PASS' if passed == CHAINS else 'FAIL'} {passed} of {CHAINS} chains shift their pattern to scan_out "
          f"after their length, limit {CHAINS}")
    return 0 if passed == CHAINS else 1


try:
    status = main()
except netlist_sim.CannotRun as error:
    print(f"FAIL: the check could not run: {error}")
    status = 2
except Exception:
    traceback.print_exc()
    print("FAIL: the check could not run")
    status = 2
sys.exit(status)

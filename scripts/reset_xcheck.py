"""Four-state reset of a Cartagena-RSM netlist in Icarus: no control output stays unknown.

Run as: python3 scripts/reset_xcheck.py NETLIST_OR_ODB [SCRATCH]
"""

import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

CLOCKS = {"core_clk": (1.024, 0.2), "rx_a_clk": (1.28, 0.37), "rx_b_clk": (1.28, 0.91), "ring_clk": (10.0, 1.3)}
RESETS = ("core_rst_n", "rx_a_rst_n", "rx_b_rst_n", "ring_rst_n")
IDLE_HIGH = ("egress_tready", "park_tready", "replay_req_ready")
CONTROL = ("rx_a_tready", "rx_b_tready", "egress_tvalid", "park_tvalid", "replay_req_valid", "replay_tready",
           "ring_out_valid", "scan_out")

# twenty ring cycles of reset reach every domain's synchronizer; the check
# starts once ten ring cycles have passed, and runs past the core's
# 256-cycle SRAM sweep after the release
RESET_NS = 200.0
SETTLE_NS = 100.0
AFTER_RELEASE_NS = 600.0


def bench(ports, file):
    names = {name for _, _, name in ports}
    missing = [name for name in (*CLOCKS, *RESETS, *CONTROL, "scan_en") if name not in names]
    if missing:
        raise netlist_sim.CannotRun(f"the netlist lacks the ports {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "module bench;", "  reg checking = 1'b0;", "  reg resets = 1'b0;"]
    connections = []
    for direction, width, name in ports:
        if name in CLOCKS:
            period, start = CLOCKS[name]
            lines += [f"  reg {name} = 1'b0;", f"  initial begin #{start}; forever #{period / 2} {name} = ~{name}; end"]
            connections.append(f".{name}({name})")
        elif name in RESETS:
            connections.append(f".{name}(resets)")
        elif direction == "input":
            connections.append(f".{name}({width}'d{1 if name in IDLE_HIGH else 0})")
        else:
            lines.append(f"  wire [{width - 1}:0] port_{name};")
            connections.append(f".{name}(port_{name})")
    lines.append(f"  cartagena_rsm dut ({', '.join(connections)});")
    for name in CONTROL:
        lines += [f"  integer unknown_{name} = 0;", f"  real first_{name} = -1.0;"]
    samplers = " or ".join(f"negedge {name}" for name in CLOCKS)
    lines.append(f"  always @({samplers}) if (checking) begin")
    for name in CONTROL:
        lines += [f"    if (^port_{name} === 1'bx) begin",
                  f"      if (unknown_{name} == 0) first_{name} = $realtime;",
                  f"      unknown_{name} = unknown_{name} + 1;",
                  "    end"]
    lines += ["  end",
              "  initial begin",
              "    #0.1;",
              "    $display(\"START %0d\", 32'd0 + " + " + ".join(f"(^port_{name} === 1'bx)" for name in CONTROL) + ");",
              "  end",
              "  initial begin",
              f"    #{SETTLE_NS} checking = 1'b1;",
              f"    #{RESET_NS - SETTLE_NS} resets = 1'b1;",
              f"    #{AFTER_RELEASE_NS};"]
    lines += [f"    $display(\"OUTPUT {name} %0d %0.3f %b\", unknown_{name}, first_{name}, port_{name});" for name in CONTROL]
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "endmodule"]
    file.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) not in (2, 3):
        print("FAIL: usage reset_xcheck.py NETLIST_OR_ODB [SCRATCH]")
        return 2
    scratch = Path(sys.argv[2] if len(sys.argv) == 3 else "build/checks/reset_xcheck")
    files, ports = netlist_sim.prepare(sys.argv[1], scratch)
    bench(ports, scratch / "bench.v")
    output = netlist_sim.icarus(files, scratch / "bench.v", scratch, 30)
    results = {name: (int(count), float(first), value) for name, count, first, value
               in re.findall(r"^OUTPUT (\w+) (\d+) (\S+) (\S+)$", output, re.M)}
    start = re.search(r"^START (\d+)$", output, re.M)
    if "DONE" not in output or set(results) != set(CONTROL) or not start:
        print(f"FAIL: the simulation ended before it reported every output, see {scratch / 'run.log'}")
        return 2
    if int(start.group(1)) == 0:
        print("FAIL: no control output is unknown before the first clock edge, so the flops did not start at X")
        return 2

    print(f"resets asserted from 0 to {RESET_NS:g} ns with every flop and SRAM word at X "
          f"({start.group(1)} of {len(CONTROL)} control outputs unknown before the first edge), outputs sampled at each "
          f"falling clock edge from {SETTLE_NS:g} to {RESET_NS + AFTER_RELEASE_NS:g} ns")
    unknown = 0
    for name in CONTROL:
        count, first, value = results[name]
        unknown += count > 0
        detail = f"unknown in {count} samples from {first:.3f} ns" if count else "known in every sample"
        bits = [str(len(value) - 1 - index) for index, bit in enumerate(value) if bit in "xz"]
        if len(value) > 1 and bits:
            detail += f", bits {' '.join(reversed(bits))} unknown at the end"
        print(f"{'PASS' if count == 0 else 'FAIL'} {name}: {detail}, {value} at the end")
    print(f"FIGURE reset_unknown_outputs {unknown}")
    print(f"{'PASS' if unknown == 0 else 'FAIL'} {unknown} of {len(CONTROL)} control outputs unknown after reset, limit 0")
    return 0 if unknown == 0 else 1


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

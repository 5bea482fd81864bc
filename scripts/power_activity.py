"""Switching activity of a Cartagena-RSM netlist in two windows of the testbench, as VCD files for
scripts/check_idle_power.tcl: the workload's line-rate phase and the quiet period after reset.

Run as: python3 scripts/power_activity.py NETLIST_OR_ODB [SCRATCH]
"""

import json
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

ROOT = netlist_sim.ROOT
LIB_DIR = netlist_sim.KIT.parent.parent / "lib/NLDM"
LIBS = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_{version}" for vt in ("LVT", "RVT", "SLVT")
        for group, version in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                               ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]

# the load window opens 1 us after both MAC ports start, once the pipeline
# is full, and the quiet window 100 ns after the readies rise at the end of
# the SRAM sweep, while the quiet test waits 1000 cycles before its first
# packet
WINDOWS = {"load": ("test=workload", 1000.0, 2000.0), "quiet": ("test=quiet", 100.0, 800.0)}
LOAD_SHARE = 0.5

CONTROL = """`timescale 1ns/1ps
module power_window;
  cartagena_rsm_tb bench ();
  string window;
  string file;
  real delay_ns;
  real length_ns;
  real start_ns;
  bit counting = 1'b0;
  longint rx_a_cycles = 0;
  longint rx_a_valid = 0;
  longint rx_a_beats = 0;
  longint rx_b_cycles = 0;
  longint rx_b_valid = 0;
  longint rx_b_beats = 0;
  longint replay_valid = 0;
  longint egress_beats = 0;
  longint ring_words = 0;

  always @(posedge bench.rx_a_clk) if (counting) begin
    rx_a_cycles++;
    if (bench.rx_a_tvalid) rx_a_valid++;
    if (bench.rx_a_tvalid && bench.rx_a_tready) rx_a_beats++;
  end
  always @(posedge bench.rx_b_clk) if (counting) begin
    rx_b_cycles++;
    if (bench.rx_b_tvalid) rx_b_valid++;
    if (bench.rx_b_tvalid && bench.rx_b_tready) rx_b_beats++;
  end
  always @(posedge bench.core_clk) if (counting) begin
    if (bench.replay_tvalid) replay_valid++;
    if (bench.egress_tvalid && bench.egress_tready) egress_beats++;
  end
  always @(posedge bench.ring_clk) if (counting && bench.ring_in_valid) ring_words++;

  initial begin
    if (!$value$plusargs("window=%s", window)) window = "";
    if (!$value$plusargs("vcd=%s", file)) file = "";
    if (!$value$plusargs("delay_ns=%f", delay_ns)) delay_ns = 0.0;
    if (!$value$plusargs("length_ns=%f", length_ns)) length_ns = 0.0;
    if (window == "load") wait (bench.rx_a_tvalid === 1'b1 && bench.rx_b_tvalid === 1'b1);
    else if (window == "quiet") begin
      wait (bench.core_rst_n === 1'b1);
      wait (bench.rx_a_tready === 1'b1 && bench.rx_b_tready === 1'b1);
    end
    else begin
      $display("WINDOW none");
      $finish;
    end
    #(delay_ns);
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    counting = 1'b1;
    #(length_ns);
    counting = 1'b0;
    $dumpflush;
    $display("WINDOW %s from %0.3f to %0.3f rx_a %0d %0d %0d rx_b %0d %0d %0d replay %0d egress %0d ring %0d", window,
             start_ns, $realtime, rx_a_cycles, rx_a_valid, rx_a_beats, rx_b_cycles, rx_b_valid, rx_b_beats,
             replay_valid, egress_beats, ring_words);
    $finish;
  end
endmodule
"""


def cell_models(text, scratch):
    """Models of every cell of the netlist: Liberty functions read by Yosys, clock gates and physical
    cells written here."""
    for name in LIBS:
        if not (LIB_DIR / name).is_file():
            raise netlist_sim.CannotRun(f"no Liberty file {LIB_DIR / name}")
    reads = "; ".join(f"read_liberty -ignore_miss_func {LIB_DIR / name}" for name in LIBS)
    models = scratch / "liberty_models.v"
    netlist_sim.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], scratch / "models.log", 10)
    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    used = {match.group(1) for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.M)}
    lines = []
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                      "  logic enable;", "  always_latch if (!CLK) enable = ENA | SE;", "  assign GCLK = CLK & enable;",
                      "endmodule"]
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines += [f"module {cell};", "endmodule"]
        else:
            raise netlist_sim.CannotRun(f"no model for {cell}: its Liberty has no function")
    own = scratch / "own_models.v"
    own.write_text("\n".join(lines) + "\n")
    return [models, own]


def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for pattern in design["bench"]["files"]:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise netlist_sim.CannotRun(f"the bench file {pattern} of design.json matches nothing")
        files += found
    return design["bench"]["top"], files


def drop_real_variables(path):
    """OpenSTA's VCD reader skips a real value but then takes an identifier that
    begins with '#' for a time and stops (stoll), so real variables are removed."""
    reals = set()
    kept = path.with_suffix(".tmp")
    with path.open() as source, kept.open("w") as target:
        for line in source:
            if line.startswith("$var real") or line.lstrip().startswith("$var real"):
                reals.add(line.split()[3])
                continue
            if line[:1] in "rR" and line.split()[-1] in reals:
                continue
            target.write(line)
    kept.replace(path)
    return len(reals)


def main():
    if len(sys.argv) not in (2, 3):
        print("FAIL: usage power_activity.py NETLIST_OR_ODB [SCRATCH]")
        return 2
    scratch = Path(sys.argv[2] if len(sys.argv) == 3 else "build/checks/power").resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    source = netlist_sim.netlist(sys.argv[1], scratch)
    text = source.read_text()
    models = cell_models(text, scratch)
    top, files = bench_files()
    if top != "cartagena_rsm_tb":
        raise netlist_sim.CannotRun(f"the bench top is {top}, not cartagena_rsm_tb")
    control = scratch / "power_window.sv"
    control.write_text(CONTROL)

    # the bench writes no file, so a top of its own around it opens the vcd,
    # and depth 4 reaches the pins of every cell in the netlist; the c++ is
    # built without optimization, because the windows last microseconds and
    # an optimized build of the placed netlist takes far longer than the run
    program = scratch / "obj/power_window"
    netlist_sim.run(["verilator", "--binary", "--timing", "--trace-vcd", "--trace-depth", "4", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-MULTITOP", "--top-module", "power_window", "-j", "2", "--Mdir", str(scratch / "obj"),
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-o", "power_window", *map(str, files), str(source),
                     *map(str, models), str(control)],
                    scratch / "build.log", 120)

    failed = False
    for window, (plusarg, delay, length) in WINDOWS.items():
        vcd = scratch / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        log = scratch / f"{window}.log"
        netlist_sim.run([str(program), f"+{plusarg}", f"+window={window}", f"+vcd={vcd}", f"+delay_ns={delay}",
                         f"+length_ns={length}"], log, 120)
        found = re.search(r"^WINDOW (\w+) from (\S+) to (\S+) rx_a (\d+) (\d+) (\d+) rx_b (\d+) (\d+) (\d+) "
                          r"replay (\d+) egress (\d+) ring (\d+)$", log.read_text(errors="replace"), re.M)
        if not found or not vcd.is_file() or vcd.stat().st_size == 0:
            raise netlist_sim.CannotRun(f"the {window} run wrote no window, see {log}")
        drop_real_variables(vcd)
        start, end = float(found.group(2)), float(found.group(3))
        a_cycles, a_valid, a_beats, b_cycles, b_valid, b_beats, replay, egress, ring = map(int, found.groups()[3:])
        print(f"{window}: {start:.1f} to {end:.1f} ns of +{plusarg}; port A {a_beats} beats in {a_cycles} cycles, "
              f"port B {b_beats} in {b_cycles}, replay valid {replay} cycles, egress {egress} beats, ring {ring} words; {vcd}")
        if window == "load":
            good = a_beats >= LOAD_SHARE * a_cycles and b_beats >= LOAD_SHARE * b_cycles and egress > 0
            limit = f"each MAC port at least {100 * LOAD_SHARE:.0f}% busy, egress moving"
        else:
            good = a_valid == b_valid == replay == ring == egress == 0
            limit = "no valid on the MAC, replay, egress or ring ports"
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {window} window traffic, limit {limit}")
    return 1 if failed else 0


try:
    status = main()
except netlist_sim.CannotRun as error:
    print(f"FAIL: the activity could not be made: {error}")
    status = 2
except Exception:
    traceback.print_exc()
    print("FAIL: the activity could not be made")
    status = 2
sys.exit(status)

"""Gate-level simulation of a Cartagena-RSM netlist in Icarus with the kit's cell models."""

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R|SL)(\s)", re.M)
STORAGE = ("DFF", "SDF", "DHL", "DLL")

# flop and latch outputs get 10 ps, because every other cell, clock
# buffers and clock gates included, switches in zero time and a flop
# behind a deeper clock branch would otherwise take its neighbour's new
# value in the same edge
STORAGE_DELAY_NS = 0.010


class CannotRun(Exception):
    pass


def run(command, log, minutes, cwd=ROOT):
    """Runs a tool, its output in log; a failure or a time-out raises CannotRun."""
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=60 * minutes)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {minutes} minutes, see {log}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CannotRun(f"{command[0]} stopped with exit {result.returncode}, see {log}:\n{tail}")


def netlist(path, scratch):
    """A Verilog netlist: the file itself, or one written from a database."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no netlist or database {path}")
    if path.suffix != ".odb":
        return path
    written = scratch / (path.stem + ".v")
    script = scratch / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {written.resolve()}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], scratch / "write_netlist.log", 10)
    if not written.is_file():
        raise CannotRun(f"openroad wrote no netlist from {path}")
    return written


def kit_cells():
    """{module: [(direction, port)]} of the kit's RVT models."""
    cells = {}
    for name in KIT_FILES:
        path = KIT / name
        if not path.is_file():
            raise CannotRun(f"no cell models {path}")
        for module, header, body in re.findall(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)endmodule", path.read_text(), re.M | re.S):
            ports = re.findall(r"\w+", header)
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in re.findall(r"\w+", names):
                    directions[port] = direction
            if set(ports) - set(directions):
                raise CannotRun(f"cannot read the ports of {module} in {path}")
            cells[module] = [(directions[port], port) for port in ports]
    return cells


def map_cells(text, scratch):
    """Renames every kit cell of the netlist to a model of its own and writes those models: each one
    instantiates the RVT model of the same function, and flops and latches delay their outputs."""
    kit = kit_cells()
    used = {(base, flavour) for _, base, flavour, _ in CELL.findall(text)}
    lines = ["`timescale 1ns/1ps"]
    for base, flavour in sorted(used):
        model = f"{base}_ASAP7_75t_R"
        if model not in kit:
            raise CannotRun(f"the kit has no model for {base}_ASAP7_75t_{flavour}")
        ports = kit[model]
        storage = base.startswith(STORAGE)
        lines.append(f"module sim_{base}_{flavour} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        if storage:
            lines += [f"  wire {port}_cell;" for direction, port in ports if direction == "output"]
            lines += [f"  assign #{STORAGE_DELAY_NS} {port} = {port}_cell;" for direction, port in ports if direction == "output"]
        if ports:
            connections = ", ".join(f".{port}({port}_cell)" if storage and direction == "output" else f".{port}({port})"
                                    for direction, port in ports)
            lines.append(f"  {model} kit_cell ({connections});")
        lines.append("endmodule")
    models = scratch / "cells.v"
    models.write_text("\n".join(lines) + "\n")
    return CELL.sub(lambda match: f"{match.group(1)}sim_{match.group(2)}_{match.group(3)}{match.group(4)}", text), models


def top_ports(text, top):
    """[(direction, width, name)] of the top module, in declaration order."""
    start = re.search(rf"^\s*module\s+{top}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"the netlist has no module {top}")
    end = text.find("endmodule", start.end())
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;",
                                                text[start.end():end], re.M):
        ports.append((direction, abs(int(msb) - int(lsb)) + 1 if msb else 1, name))
    if not ports:
        raise CannotRun(f"cannot read the ports of {top}")
    return ports


def prepare(path, scratch, top="cartagena_rsm"):
    """Returns the files to compile, ahead of a bench, and the top's ports."""
    scratch.mkdir(parents=True, exist_ok=True)
    source = netlist(path, scratch)
    text = source.read_text()
    mapped, models = map_cells(text, scratch)
    mapped_file = scratch / "netlist.v"
    mapped_file.write_text("`timescale 1ns/1ps\n" + mapped)
    for model in SRAM_MODELS:
        if not model.is_file():
            raise CannotRun(f"no SRAM model {model}")
    if not SRAM_MODELS:
        raise CannotRun("no SRAM models in tb/models")
    files = [KIT / name for name in KIT_FILES] + [models, *SRAM_MODELS, mapped_file]
    return files, top_ports(text, top)


def icarus(files, bench, scratch, minutes):
    """Compiles and runs the bench on the netlist; returns the run's output."""
    program = scratch / "sim.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "bench", str(bench), *map(str, files)],
        scratch / "compile.log", minutes)
    log = scratch / "run.log"
    run(["vvp", "-n", str(program)], log, minutes)
    return log.read_text(errors="replace")

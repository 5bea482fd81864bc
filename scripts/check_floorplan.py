"""Floorplan and scan rules of Cartagena-RSM, held against a placed database.

Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [placed|global]

CI gives the globally placed database with its chains stitched and "global",
and utilization and keepout are then reported as not run.
"""

import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
# 52 +- 1%, the window of scripts/check_utilization.py
UTILIZATION = (0.51, 0.53)
ASPECT = (1.18, 1.22)
CHANNEL_UM = (12.0, 15.0)
CHAINS = 24
CHAIN_MOST = 1400
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
RAMS = {"state": "fakeram_256x128", "holes": "fakeram7_256x256", "descriptors": "fakeram_256x64"}
PASSING = ("BUF", "INV", "HB", "CKINV")

failures = []
not_run = []
LATER = {"utilization": "placement repair adds cells", "keepout": "legalization moves cells off the macros"}
STAGE = sys.argv[2] if len(sys.argv) > 2 else "placed"
PENDING = {line.split()[0] for path in (ROOT / "signoff/pending", ROOT / "tb/pending") if path.exists()
           for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def check(name, passed, detail):
    """A miss listed in the open items (signoff/pending or tb/pending) as floorplan.NAME is reported as open and does not fail the run."""
    if STAGE == "global" and name in LATER:
        print(f"NOT RUN  {name}: {detail}; judged on the placed database, since {LATER[name]}")
        not_run.append(name)
        return
    verdict = "PASS" if passed else "OPEN" if f"floorplan.{name}" in PENDING else "FAIL"
    print(f"{verdict}  {name}: {detail}")
    if verdict == "FAIL":
        failures.append(name)


def microns(value):
    return value / UNITS


def box(shape):
    return tuple(microns(value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def through(inst):
    return inst.getMaster().getName().startswith(PASSING)


def driver(net):
    """The output pin or input port that drives a net."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


clock_ports = {}


def clock_port(net):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    seen = []
    while net is not None and net.getName() not in clock_ports:
        seen.append(net.getName())
        source = driver(net)
        if source is None:
            net = None
        elif isinstance(source, odb.dbBTerm):
            clock_ports[net.getName()] = source.getName()
            break
        else:
            inst = source.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif through(inst):
                net = inst.findITerm("A").getNet()
            else:
                net = None
    port = clock_ports.get(net.getName()) if net is not None else None
    for name in seen:
        clock_ports[name] = port
    return port


def next_in_chain(net):
    """The scan input or scan output port that a scan flop's output reaches through buffers alone."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif iterm.isInputSignal() and through(inst) and inst.getMaster().getName().startswith(("BUF", "HB")):
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def crosses(flop, domain, domains):
    """Whether the flop's data comes, through any logic, from another domain or from an input port."""
    queue, seen = [flop.findITerm("D").getNet()], set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if len(seen) > 4000:
            return True
        if any(bterm.getIoType() == "INPUT" and not bterm.getName().startswith("scan_") for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in domains:
                if domains[inst.getName()] != domain:
                    return True
            elif not inst.getMaster().isBlock():
                queue += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
    return False


def settings():
    """Flow settings from the Makefile and the stage scripts."""
    text = (ROOT / "Makefile").read_text()
    values = dict(re.findall(r"^export (\w+) :?= *(.*)$", text, re.M))
    layers = re.search(r"set_routing_layers -signal (M\d)-(M\d)", (ROOT / "flow/settings.tcl").read_text())
    return values, layers


def main():
    global UNITS
    if STAGE not in ("placed", "global") or len(sys.argv) > 3:
        raise ValueError(f"unknown arguments {sys.argv[2:]}")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    UNITS = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    die = box(block.getDieArea())
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # core shape and utilization
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in block.getInsts())
    utilization = area / (core_width * core_height)
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{100 * utilization:.1f}% of {core_width:.2f} x {core_height:.2f} um (cells, taps and macros over the core)")
    check("aspect", ASPECT[0] <= core_width / core_height <= ASPECT[1], f"width to height {core_width / core_height:.3f}")

    values, layers = settings()
    check("settings", values.get("UTILIZATION") == "0.52" and values.get("ASPECT") == "1.2"
          and values.get("SCAN_CHAINS") == str(CHAINS) and values.get("SCAN_CHAIN_MAX") == str(CHAIN_MOST),
          f"UTILIZATION {values.get('UTILIZATION')}, ASPECT {values.get('ASPECT')}, "
          f"SCAN_CHAINS {values.get('SCAN_CHAINS')}, SCAN_CHAIN_MAX {values.get('SCAN_CHAIN_MAX')}")

    # macros: one band flush with the north edge, R0, pins west into a channel
    by_kind = defaultdict(list)
    for inst in macros:
        by_kind[inst.getMaster().getName()].append(inst)
    check("macro_count", all(len(by_kind[name]) == 2 for name in RAMS.values()) and len(macros) == 6,
          ", ".join(f"{len(by_kind[name])} {name}" for name in RAMS.values()))
    check("macro_orientation", all(inst.getOrient() == "R0" for inst in macros),
          " ".join(sorted({inst.getOrient() for inst in macros})))
    check("macro_placed", all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros),
          " ".join(sorted({inst.getPlacementStatus() for inst in macros})))
    boxes = {inst.getName(): box(inst.getBBox()) for inst in macros}
    outside = [name for name, shape in boxes.items()
               if shape[0] < core[0] or shape[1] < core[1] or shape[2] > core[2] or shape[3] > core[3]]
    overlapping = [(one, other) for one in boxes for other in boxes if one < other and all(
        (boxes[one][index] < boxes[other][index + 2]) and (boxes[other][index] < boxes[one][index + 2]) for index in (0, 1))]
    check("macro_legal", not outside and not overlapping,
          f"{len(outside)} macros outside the core, {len(overlapping)} pairs overlapping")
    tops = {name: core[3] - shape[3] for name, shape in boxes.items()}
    stacked = sorted(by_kind[RAMS["descriptors"]], key=lambda inst: -boxes[inst.getName()][3])
    flush = [inst.getName() for inst in macros if inst not in stacked[1:]]
    check("macro_flush", all(abs(tops[name]) < 0.001 for name in flush),
          "gaps to the north edge " + " ".join(f"{tops[name]:.3f}" for name in sorted(flush)))
    # the fakeram pins sit 0.060 um above each 0.288 um step, so a macro whose
    # origin is a multiple of 0.048 um has them on the M4 tracks
    off = [name for name, shape in boxes.items() if round(shape[1] * 1000) % 48 or round(shape[0] * 1000) % 54]
    check("macro_tracks", not off, f"{len(off)} macros off the M4 tracks or the site grid" + (f", such as {off[0]}" if off else ""))
    order = sorted((inst for inst in macros if inst not in stacked[1:]), key=lambda inst: boxes[inst.getName()][0])
    kinds = [inst.getMaster().getName() for inst in order]
    wanted = [RAMS["state"], RAMS["state"], RAMS["holes"], RAMS["holes"], RAMS["descriptors"]]
    column = len(stacked) == 2 and abs(boxes[stacked[0].getName()][0] - boxes[stacked[1].getName()][0]) < 0.001 \
        and abs(boxes[stacked[0].getName()][1] - boxes[stacked[1].getName()][3]) < 0.001
    check("macro_order", kinds == wanted and column, " ".join(kinds) + (", descriptors stacked" if column else ", descriptors apart"))
    west = core[0]
    channels = []
    for inst in order:
        channels.append(boxes[inst.getName()][0] - west)
        west = boxes[inst.getName()][2]
    check("macro_channels", all(CHANNEL_UM[0] <= width <= CHANNEL_UM[1] for width in channels),
          "west channels " + " ".join(f"{width:.2f}" for width in channels) + " um")
    band_east = max(shape[2] for shape in boxes.values())
    check("corner_free", core[2] - band_east >= 10.0, f"{core[2] - band_east:.2f} um free east of the macro band")

    # keep-outs: no cell over a macro
    inside = [inst.getName() for inst in cells for shape in [box(inst.getBBox())] for other in boxes.values()
              if shape[0] < other[2] and shape[2] > other[0] and shape[1] < other[3] and shape[3] > other[1]]
    check("keepout", not inside, f"{len(inside)} cells over macros" + (f", such as {inside[0]}" if inside else ""))

    # pins by interface
    edge_of = {}
    layer_of = {}
    beyond = []
    for bterm in block.getBTerms():
        shapes = [(box(shape), shape.getTechLayer().getName()) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            edge_of[bterm.getName()] = None
            continue
        (x0, y0, x1, y1), layer = shapes[0]
        layer_of[bterm.getName()] = layer
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            beyond.append(bterm.getName())
        edge_of[bterm.getName()] = min((x0 - die[0], "west"), (die[2] - x1, "east"), (y0 - die[1], "south"), (die[3] - y1, "north"))[1]
    sides = {"rx_a_": "west", "rx_b_": "west", "egress_": "east", "park_": "south", "replay_": "south",
             "core_clk": "south", "core_rst_n": "south", "ring_": "north", "scan_": "north"}
    wrong = [name for name, edge in edge_of.items() for prefix, side in sides.items() if name.startswith(prefix) and edge != side]
    unplaced = [name for name, edge in edge_of.items() if edge is None]
    check("pin_sides", not wrong and not unplaced and not beyond,
          f"{len(wrong)} pins on the wrong edge, {len(unplaced)} unplaced, {len(beyond)} beyond the die"
          + (f", such as {(wrong + unplaced + beyond)[0]}" if wrong or unplaced or beyond else ""))


    def centres(prefix):
        return [(lambda b: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))(box(bterm.getBBox())) for bterm in block.getBTerms()
                if bterm.getName().startswith(prefix)]


    port_a, port_b = centres("rx_a_"), centres("rx_b_")
    check("pin_order", min(y for _, y in port_a) > max(y for _, y in port_b), "port A above port B on the west edge")
    clock_x = centres("core_clk")[0][0]
    check("clock_pin", abs(clock_x - (die[0] + die[2]) / 2) < 5.0, f"core_clk {clock_x:.2f} um, centre {(die[0] + die[2]) / 2:.2f} um")
    over = [name for name in edge_of if name.startswith(("ring_", "scan_")) for x, _ in centres(name)
            if any(shape[0] < x < shape[2] for shape in boxes.values())]
    check("pin_stretches", not over, f"{len(over)} north pins over the macro band")
    check("layers", set(layer_of.values()) <= SIGNAL_LAYERS and layers is not None and layers.group(2) == "M7",
          f"pins on {' '.join(sorted(set(layer_of.values())))}; signals routed "
          f"{layers.group(1) + '-' + layers.group(2) if layers else 'on no stated layers'}")

    # scan: every flop a scan flop, chains inside one domain, none ending on a
    # register fed from another domain
    flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check("scan_flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan")
    domains = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
    scan_enable = block.findBTerm("scan_en").getNet()


    def from_scan_enable(iterm):
        net = iterm.getNet()
        while net is not None and net.getName() != scan_enable.getName():
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm) or not through(source.getInst()):
                return False
            net = source.getInst().findITerm("A").getNet()
        return net is not None


    gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in flops + gates if not from_scan_enable(inst.findITerm("SE"))]
    check("scan_enable", not loose, f"{len(loose)} scan flops or clock gates not on scan_en" + (f", such as {loose[0]}" if loose else ""))

    chains, met, broken = [], Counter(), []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        step, chain = next_in_chain(port.getNet()) if port and port.getNet() else [], []
        while len(step) == 1 and isinstance(step[0], odb.dbITerm):
            flop = step[0].getInst()
            if met[flop.getName()]:
                break
            met[flop.getName()] += 1
            chain.append(flop)
            step = next_in_chain(flop.findITerm("QN").getNet())
        if not (len(step) == 1 and isinstance(step[0], odb.dbBTerm) and step[0].getName() == f"scan_out[{index}]"):
            broken.append(f"scan_in[{index}]")
        chains.append(chain)
    check("scan_chains", not broken and len(chains) == CHAINS, f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out"
          + (f", broken at {broken[0]}" if broken else ""))
    lengths = [len(chain) for chain in chains]
    check("scan_length", max(lengths) <= CHAIN_MOST, f"{min(lengths)} to {max(lengths)} flops a chain")
    missed = [inst.getName() for inst in flops if not met[inst.getName()]]
    check("scan_coverage", not missed, f"{len(flops) - len(missed)} of {len(flops)} flops on a chain" + (f", {missed[0]} on none" if missed else ""))
    mixed = [index for index, chain in enumerate(chains) if len({domains[inst.getName()] for inst in chain}) > 1]
    check("scan_domains", not mixed, f"{len(mixed)} chains mix clock domains"
          + "; " + ", ".join(f"{domain} {count}" for domain, count in sorted(Counter(domains[chain[0].getName()] for chain in chains if chain).items())))
    ends = [chain[-1].getName() for chain in chains if chain and crosses(chain[-1], domains[chain[-1].getName()], domains)]
    check("scan_ends", not ends, f"{len(ends)} chains end on a register fed from another domain" + (f", such as {ends[0]}" if ends else ""))


try:
    main()
except Exception:
    traceback.print_exc()
    print("FAIL: the check could not run")
    sys.exit(2)
print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed" + (f", {len(not_run)} not run ({' '.join(not_run)})" if not_run else ""))
sys.exit(1 if failures else 0)

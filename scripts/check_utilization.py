"""Core utilization and aspect ratio of Cartagena-RSM.

Run as: openroad -python -no_splash -exit scripts/check_utilization.py PLACED_ODB [ROUTED_ODB]

The plan sizes the core for 52% of standard cells after repair plus macros,
so the figure is judged on the placed database after repair_design.
"""

import sys
import traceback
from pathlib import Path

import odb

UTILIZATION = 0.52
ASPECT = 1.2

# both core sides are whole multiples of 2.16 um (eight rows), so either
# figure can miss its target by half a step on a side, about 0.5% of the
# 231 um core height; 1 point of utilization and 0.01 of aspect allow for that
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01

FILL = ("FILLER", "DECAP")


def measure(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / units, core.dy() / units
    if width <= 0 or height <= 0:
        raise RuntimeError(f"{path} has no core area")

    cells = macros = 0.0
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL):
            continue
        area = master.getWidth() / units * master.getHeight() / units
        if master.isBlock():
            macros += area
        else:
            cells += area
            counted += 1
    if counted == 0:
        raise RuntimeError(f"{path} holds no standard cells")
    return width, height, cells, macros


def main():
    if len(sys.argv) not in (2, 3):
        print("FAIL: usage check_utilization.py PLACED_ODB [ROUTED_ODB]")
        return 2
    failed = False

    width, height, cells, macros = measure(sys.argv[1])
    utilization = (cells + macros) / (width * height)
    aspect = width / height
    print(f"placed {sys.argv[1]}: core {width:.2f} x {height:.2f} um, "
          f"standard cells and taps {cells:.1f} um2, macros {macros:.1f} um2 (fill and decaps not counted)")
    print(f"FIGURE utilization_placed_pct {100 * utilization:.2f}")
    verdict = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    failed |= not verdict
    print(f"{'PASS' if verdict else 'FAIL'} utilization after placement and repair {100 * utilization:.2f}%, "
          f"limit {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    print(f"FIGURE aspect_ratio {aspect:.4f}")
    verdict = abs(aspect - ASPECT) <= ASPECT_TOLERANCE
    failed |= not verdict
    print(f"{'PASS' if verdict else 'FAIL'} aspect width:height {aspect:.4f}, limit {ASPECT} +- {ASPECT_TOLERANCE}")

    if len(sys.argv) == 3:
        routed_width, routed_height, cells, macros = measure(sys.argv[2])
        utilization = (cells + macros) / (routed_width * routed_height)
        print(f"routed {sys.argv[2]}: standard cells and taps {cells:.1f} um2, macros {macros:.1f} um2")
        print(f"FIGURE utilization_routed_pct {100 * utilization:.2f}")
        same = abs(routed_width - width) < 0.001 and abs(routed_height - height) < 0.001
        failed |= not same
        print(f"{'PASS' if same else 'FAIL'} routed core {routed_width:.2f} x {routed_height:.2f} um, "
              f"limit the placed core's {width:.2f} x {height:.2f} um; utilization after routing is reported, not judged")
    return 1 if failed else 0


try:
    status = main()
except (FileNotFoundError, RuntimeError) as error:
    print(f"FAIL: the check could not run: {error}")
    status = 2
except Exception:
    traceback.print_exc()
    print("FAIL: the check could not run")
    status = 2
sys.exit(status)

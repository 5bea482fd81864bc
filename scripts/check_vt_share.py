"""Share of SLVT cells in Cartagena-RSM.

Run as: openroad -python -no_splash -exit scripts/check_vt_share.py DATABASE
"""

import re
import sys
import traceback
from collections import Counter
from pathlib import Path

import odb

SLVT_SHARE = 0.32

# every standard cell counts, clock buffers, clock gates, ties and repair
# buffers included; taps, fillers and decaps do no logic and are left out
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 2:
        print("FAIL: usage check_vt_share.py DATABASE")
        return 2
    if not Path(sys.argv[1]).is_file():
        print(f"FAIL: no database {sys.argv[1]}")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"FAIL: {sys.argv[1]} holds no design")
        return 2
    block = database.getChip().getBlock()

    flavours = Counter()
    left_out = Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macros"] += 1
        elif name.startswith(PHYSICAL):
            left_out[name.split("_")[0].rstrip("x0123456789p")] += 1
        elif match := FLAVOUR.search(name):
            flavours[match.group(1)] += 1
        else:
            unknown.append(name)
    if unknown:
        print(f"FAIL: {len(unknown)} cells of no known threshold flavour, such as {unknown[0]}")
        return 2
    counted = sum(flavours.values())
    if counted == 0:
        print("FAIL: no standard cells to count")
        return 2

    share = flavours["SL"] / counted
    print(f"counted {counted} standard cells: SLVT {flavours['SL']}, RVT {flavours['R']}, LVT {flavours['L']}; "
          "left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    print(f"FIGURE slvt_share_pct {100 * share:.2f}")
    passed = share <= SLVT_SHARE
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {100 * share:.2f}%, limit {100 * SLVT_SHARE:.0f}%")
    return 0 if passed else 1


try:
    status = main()
except Exception:
    traceback.print_exc()
    print("FAIL: the check could not run")
    status = 2
sys.exit(status)

#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the Vt mix target"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import netlist_cells  # noqa: E402

SLVT_LIMIT = 0.28

# taps, fill and decap carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    failed = 0
    passed = 0
    for path in args.netlist:
        if not Path(path).exists():
            print(f"FAIL {path}: missing")
            failed += 1
            continue
        flavours = Counter()
        for cell in netlist_cells(path).values():
            if PHYSICAL.match(cell):
                continue
            match = FLAVOUR.search(cell)
            if match:
                flavours[match.group(1)] += 1
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL {path}: no kit cells found")
            failed += 1
            continue
        share = flavours["SL"] / total
        ok = share < args.limit
        print(f"{'PASS' if ok else 'FAIL'} {path}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, "
              f"SLVT {flavours['SL']} ({100 * share:.1f}%, limit {100 * args.limit:.0f}%)")
        passed += ok
        failed += not ok
    print(f"vt share: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

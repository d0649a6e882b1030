#!/usr/bin/env python3
"""Feed points for the row's IR check, on the M9 straps under each bump pad"""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import read_def  # noqa: E402

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
HALF_PAD = 8.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)
LAYER = "M9"
MARKER = "# feed points under each bump pad, written by scripts/bump_sources.py from the row's DEF"


def bumps(die):
    x0, y0, x1, y1 = die
    i = 0
    while x0 + BUMP_OFFSET + BUMP_PITCH * i < x1:
        j = 0
        while y0 + BUMP_OFFSET + BUMP_PITCH * j < y1:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            yield net, x0 + BUMP_OFFSET + BUMP_PITCH * i, y0 + BUMP_OFFSET + BUMP_PITCH * j
            j += 1
        i += 1


def feed_points(design):
    points = {"VDD": [], "VSS": []}
    bare = []
    for net, x, y in bumps(design.die):
        found = 0
        for layer, width, ax, ay, bx, by in design.special_wires.get(net, []):
            if layer != LAYER or ax != bx:
                continue
            low, high = min(ay, by), max(ay, by)
            if abs(ax - x) > HALF_PAD - width / 2 or low > y - HALF_PAD + 1 or high < y + HALF_PAD - 1:
                continue
            for offset in POINT_OFFSETS:
                points[net].append((ax, y + offset))
                found += 1
        if found == 0:
            bare.append(f"{net} pad at ({x:.0f}, {y:.0f})")
    return points, bare


def sources_text(points):
    lines = [MARKER, "[power.sources]"]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        for x, y in sorted(points[net]):
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the row's DEF with its grid")
    parser.add_argument("--config", required=True, help="signoff/rtr_row.common.toml, whose tail this writes")
    parser.add_argument("--check", action="store_true", help="only compare the configuration with the DEF")
    args = parser.parse_args()

    for path in (args.def_path, args.config):
        if not Path(path).exists():
            print(f"FAIL missing input {path}")
            return 1
    design = read_def(args.def_path, special=True)
    points, bare = feed_points(design)
    if bare:
        print(f"FAIL {len(bare)} pads have no {LAYER} strap of their net: {', '.join(bare[:4])}")
        return 1

    config = Path(args.config).read_text()
    head = config.split(MARKER)[0].rstrip("\n") + "\n\n"
    text = head + sources_text(points)
    pads = sum(1 for _ in bumps(design.die))
    summary = f"{pads} pads, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points"
    if args.check:
        ok = text == config
        print(f"{'PASS' if ok else 'FAIL'} bump sources: {summary}"
              + ("" if ok else f"; {args.config} differs from the DEF, rerun without --check"))
        return 0 if ok else 1
    Path(args.config).write_text(text)
    print(f"wrote {args.config}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

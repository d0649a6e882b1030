#!/usr/bin/env python3
"""Tables of the flat timing and clock tree runs, failing on a miss"""

import argparse
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def records(path):
    if not path.exists():
        raise Unreadable(f"{path.name}: missing, so that run did not finish")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            found.setdefault(fields[0], []).append(fields[1:])
    return found


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path.name}: '{text}' is not a number") from None


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def flat(folder, runs):
    out = ["Flat timing of rtr_row with every tile copy, SPEF of both levels (ps)", ""]
    misses = []
    slack_rows = []
    segments = {}
    paths = []
    inside = []
    for run in runs:
        path = folder / f"{run}.txt"
        found = records(path)
        mode, corner = run.split("_")
        checks = {}
        for check, wns, tns, failing in found.get("slack", []):
            checks[check] = (number(wns, path), number(tns, path), int(failing))
        if set(checks) != {"setup", "hold"}:
            raise Unreadable(f"{path.name}: no setup and hold figures")
        slack_rows.append([mode, corner, *[f"{value:.1f}" if isinstance(value, float) else value
                                           for check in ("setup", "hold") for value in checks[check]]])
        for check in ("setup", "hold"):
            if checks[check][0] < 0:
                misses.append(f"{run} {check} WNS {checks[check][0]:.1f} ps on {checks[check][2]} endpoints")

        for name, direction, setup, hold, wire in found.get("segment", []):
            segments.setdefault((name, direction), {})[run] = (number(setup, path), number(hold, path),
                                                               number(wire, path))
        if not segments:
            raise Unreadable(f"{path.name}: no express segment figures")

        for check, slack, start, end in found.get("path", []):
            paths.append([mode, corner, check, f"{number(slack, path):.1f}", start, end])

        if "inside_hold" not in found:
            raise Unreadable(f"{path.name}: no hold figure inside the tiles")
        flat_hold, alone_hold, start, end = found["inside_hold"][0]
        flat_hold, alone_hold = number(flat_hold, path), number(alone_hold, path)
        inside.append([mode, corner, f"{flat_hold:.2f}", f"{alone_hold:.2f}", f"{alone_hold - flat_hold:.2f}", end])

        count = int(found.get("unannotated", [["-1"]])[0][0])
        if count:
            misses.append(f"{run}: {count} loaded nets without parasitics" if count > 0 else f"{run}: no parasitics count")

    out += table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], slack_rows)

    out += ["", "Express segments between a tile and an express stage, worst slack as setup / hold (ps)",
            "'out' leaves the tile, 'in' enters it", ""]
    rows = []
    for (name, direction), by_run in segments.items():
        rows.append([name, direction] + [f"{by_run[run][0]:.1f} / {by_run[run][1]:.1f}" if run in by_run else "-"
                                         for run in runs])
    out += table(["segment", "way"] + [run.replace("_", " ") for run in runs], rows)

    out += ["", "Delay outside the tile on each segment's worst setup path, wire and repeaters, derated late (ps)", ""]
    rows = []
    for (name, direction), by_run in segments.items():
        rows.append([name, direction] + [f"{by_run[run][2]:.1f}" if run in by_run else "-" for run in runs])
    out += table(["segment", "way"] + [run.replace("_", " ") for run in runs], rows)

    out += ["", "Hold inside the tiles, register to register within one copy (ps)", ""]
    out += table(["mode", "corner", "flat", "tile alone", "flat worse by", "flat endpoint"], inside)

    out += ["", "Worst paths (ps)", ""]
    out += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], paths)
    return out, misses


def clock(folder, runs):
    out = ["Clock trees of the routed levels (ps)", ""]
    misses = []
    areas = {}
    sinks = []
    slews = []
    for run in runs:
        path = folder / f"{run}.txt"
        found = records(path)
        level, mode, corner = run.split("_")
        if "utilization" not in found:
            raise Unreadable(f"{path.name}: no utilization figure")
        areas.setdefault(level, found["utilization"][0])
        if "slew" not in found:
            raise Unreadable(f"{path.name}: no clock reaches a pin")
        for fields in found.get("sinks", []):
            clock_name, registers, macros = fields[0], fields[2:6], fields[7:11]
            row = [level, mode, corner, clock_name]
            for count, low, high, mean in (registers, macros):
                if count == "0":
                    row += ["0", "-", "-", "-", "-"]
                else:
                    row += [count, low, high, mean, f"{number(high, path) - number(low, path):.1f}"]
            sinks.append(row)
        for clock_name, pins, worst, worst_pin, limit, over in found["slew"]:
            worst, limit = number(worst, path), number(limit, path)
            slews.append([level, mode, corner, clock_name, pins, f"{worst:.1f}", f"{limit:g}", over, worst_pin])
            if int(over):
                misses.append(f"{run} {clock_name}: {over} clock-path pins over {limit:g} ps, worst {worst:.1f} ps "
                              f"at {worst_pin}")

    out += ["Cell area over core area, fill and decap left out", ""]
    out += table(["level", "cell area um2", "core area um2", "utilization %"],
                 [[level, *values] for level, values in areas.items()])
    out += ["", "Arrival at sink clock pins, midway between early and late (derates cancel); skew is max - min", ""]
    out += table(["level", "mode", "corner", "clock", "registers", "min", "max", "mean", "skew",
                  "macro pins", "min", "max", "mean", "skew"], sinks)
    out += ["", "Worst slew on the clock path, every tree pin from the source to the sinks", ""]
    out += table(["level", "mode", "corner", "clock", "tree pins", "worst", "limit", "over", "worst pin"], slews)
    return out, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["flat", "clock"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    try:
        lines, misses = (flat if args.kind == "flat" else clock)(args.folder, args.runs)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL {args.kind}: {error}")
        return 2
    lines += [""] + [f"FAIL {miss}" for miss in misses] + ([] if misses else ["PASS"])
    (args.folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

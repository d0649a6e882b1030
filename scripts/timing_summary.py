#!/usr/bin/env python3
"""Tables of the flat timing and clock tree runs, failing on a miss"""

import argparse
import re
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


def clock(folder, runs, views=None):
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

    edges, insertions = edge_tables(folder, runs, views)
    if views is not None:
        match_rows, match_misses = view_match(folder, runs, views)
        misses += match_misses

    out += ["Cell area over core area, fill and decap left out", ""]
    out += table(["level", "cell area um2", "core area um2", "utilization %"],
                 [[level, *values] for level, values in areas.items()])
    out += ["", "Arrival at sink clock pins, midway between early and late (derates cancel); skew is max - min", ""]
    out += table(["level", "mode", "corner", "clock", "registers", "min", "max", "mean", "skew",
                  "macro pins", "min", "max", "mean", "skew"], sinks)
    out += ["", "Insertion delay, earliest and latest arrival at register clock pins with the derates; the row's",
            "registers inside the tiles count the arrival at the tile's pin plus the tile's own tree", ""]
    out += table(["level", "mode", "corner", "clock", "registers early", "late", "in tiles early", "late",
                  "all early", "late"], insertions)
    out += ["", "Registers next to the data ports (first after an input, last before an output), midway arrival;",
            "for the row, the tiles' port registers add their tile's own spread to the arrival at its pin", ""]
    out += table(["level", "mode", "corner", "clock", "registers", "min", "max", "skew", "with tiles min", "max",
                  "skew"], edges)
    if views is not None:
        out += ["", "The row's Liberty view against the measured insertion of clk, at the clk port's slew", ""]
        out += table(["corner", "slew", "view min", "measured early", "difference", "view max", "measured late",
                      "difference"], match_rows)
    out += ["", "Worst slew on the clock path, every tree pin from the source to the sinks", ""]
    out += table(["level", "mode", "corner", "clock", "tree pins", "worst", "limit", "over", "worst pin"], slews)
    return out, misses


def two(fields, path):
    return [None if value == "-" else number(value, path) for value in fields]


def edge_tables(folder, runs, views):
    found = {run: records(folder / f"{run}.txt") for run in runs}
    edges = []
    insertions = []
    for run in runs:
        level, mode, corner = run.split("_")
        path = folder / f"{run}.txt"
        for key in ("insertion", "edge", "edge_insertion"):
            if key not in found[run]:
                raise Unreadable(f"{path.name}: no {key} figures")
        tile_run = f"tile_{mode}_{corner}"
        tile = found.get(tile_run) if level == "row" else None
        for fields in found[run]["insertion"]:
            clock_name = fields[0]
            register_early, register_late = two(fields[2:4], path)
            macro_early, macro_late = two(fields[5:7], path)
            inside = None
            if tile is not None and macro_early is not None:
                tile_clock = clock_name if mode == "func" else "scan_clk"
                tile_fields = [entry for entry in tile.get("insertion", []) if entry[0] == tile_clock]
                if not tile_fields:
                    raise Unreadable(f"{tile_run}.txt: no insertion of {tile_clock}")
                tile_early, tile_late = two(tile_fields[0][2:4], path)
                inside = (macro_early + tile_early, macro_late + tile_late)
            values = [v for v in (register_early, register_late) if v is not None] + (list(inside) if inside else [])
            if not values:
                continue
            earliest = min(v for v in (register_early, inside[0] if inside else None) if v is not None)
            latest = max(v for v in (register_late, inside[1] if inside else None) if v is not None)
            insertions.append([level, mode, corner, clock_name,
                               "-" if register_early is None else f"{register_early:.1f}",
                               "-" if register_late is None else f"{register_late:.1f}",
                               f"{inside[0]:.1f}" if inside else "-", f"{inside[1]:.1f}" if inside else "-",
                               f"{earliest:.1f}", f"{latest:.1f}"])
        for fields in found[run]["edge"]:
            clock_name = fields[0]
            count, low, high = fields[2], fields[3], fields[4]
            macro_count, macro_low, macro_high = fields[7], fields[8], fields[9]
            if count == "0" and macro_count == "0":
                continue
            row = [level, mode, corner, clock_name, count]
            lows, highs = [], []
            if count != "0":
                low, high = number(low, path), number(high, path)
                row += [f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"]
                lows.append(low)
                highs.append(high)
            else:
                row += ["-", "-", "-"]
            if tile is not None and macro_count != "0":
                tile_clock = clock_name if mode == "func" else "scan_clk"
                tile_fields = [entry for entry in tile.get("edge", []) if entry[0] == tile_clock]
                if not tile_fields or tile_fields[0][2] == "0":
                    raise Unreadable(f"{tile_run}.txt: no port registers of {tile_clock}")
                lows.append(number(macro_low, path) + number(tile_fields[0][3], path))
                highs.append(number(macro_high, path) + number(tile_fields[0][4], path))
                row += [f"{min(lows):.1f}", f"{max(highs):.1f}", f"{max(highs) - min(lows):.1f}"]
            else:
                row += ["-", "-", "-"]
            edges.append(row)
    return edges, insertions


def liberty_clock_tree(path):
    """min and max clock tree path of pin clk: rise values and their slew index"""
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    start = text.find('pin("clk")')
    if start < 0:
        raise Unreadable(f"{path.name}: no pin clk")
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.compile(r"timing_type\s*:\s*" + kind + r";\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)").search(text, start)
        if not match or match.group(1) not in templates:
            raise Unreadable(f"{path.name}: no {kind} of clk")
        tables[kind] = (templates[match.group(1)], [float(value) for value in match.group(2).split(",")])
    return tables


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if at <= high:
            return low_value + (high_value - low_value) * (at - low) / (high - low)
    return values[-1]


# The view's latest clock-tree arrival must match the measured one within
# this margin; its earliest is printed beside the measured one.
VIEW_MARGIN_PS = 10.0


def view_match(folder, runs, views):
    rows = []
    misses = []
    for run in runs:
        level, mode, corner = run.split("_")
        if level != "row" or mode != "func":
            continue
        path = folder / f"{run}.txt"
        found = records(path)
        slews = [fields for fields in found.get("source_slew", []) if fields[0] == "clk"]
        insertion = [fields for fields in found.get("insertion", []) if fields[0] == "clk"]
        if not slews or not insertion:
            raise Unreadable(f"{path.name}: no slew or insertion of clk")
        slew = number(slews[0][1], path)
        early, late = two(insertion[0][2:4], path)
        tables = liberty_clock_tree(views / f"rtr_row_{corner.lower()}.lib")
        view_min = interpolate(*tables["min_clock_tree_path"], slew)
        view_max = interpolate(*tables["max_clock_tree_path"], slew)
        rows.append([corner, f"{slew:.1f}", f"{view_min:.1f}", f"{early:.1f}", f"{view_min - early:+.1f}",
                     f"{view_max:.1f}", f"{late:.1f}", f"{view_max - late:+.1f}"])
        if abs(view_max - late) > VIEW_MARGIN_PS:
            misses.append(f"{run}: the view's latest clk arrival {view_max:.1f} ps is {view_max - late:+.1f} ps "
                          f"from the measured {late:.1f} ps")
    if not rows:
        raise Unreadable("no row func run to match the view with")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["flat", "clock"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--views", type=Path, help="folder of the row's Liberty views, to match with the clock report")
    args = parser.parse_args()

    try:
        if args.kind == "flat":
            lines, misses = flat(args.folder, args.runs)
        else:
            lines, misses = clock(args.folder, args.runs, args.views)
    except (Unreadable, ValueError, IndexError, OSError) as error:
        print(f"FAIL {args.kind}: {error}")
        return 2
    lines += [""] + [f"FAIL {miss}" for miss in misses] + ([] if misses else ["PASS"])
    (args.folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Checks of the hand-off views: GDS, LEF and the row's clock insertion delay."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import read_lefs  # noqa: E402

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 16.0

# pins that meet the abutting copy, east or north side first
EAST_WEST_PAIRS = [
    ("east_out_", "west_in_"),
    ("east_in_", "west_out_"),
    ("east_express_out_", "west_express_in_"),
    ("east_express_in_", "west_express_out_"),
    ("ring_out_", "ring_in_"),
    ("scan_out", "scan_in"),
]
NORTH_SOUTH_PAIRS = [
    ("north_out_", "south_in_"),
    ("north_in_", "south_out_"),
]


def fail(message):
    print(f"FAIL: {message}")
    return 1


def read_lef(path):
    """Size, pin shapes and obstruction layers of the first macro."""
    macros = read_lefs([path])
    if not macros:
        return None, {}, set()
    macro = next(iter(macros.values()))
    return (macro.width, macro.height), macro.shapes, macro.obstructions


def check_lef(path, bumps):
    errors = 0
    size, pins, obstructions = read_lef(path)
    if size is None:
        return fail(f"{path}: no SIZE")
    width, height = size
    signals = {name: shapes for name, shapes in pins.items() if name not in ("VDD", "VSS")}
    print(f"{path}: {width} x {height} um, {len(signals)} signal pins, obstructions on {' '.join(sorted(obstructions))}")
    if not obstructions:
        errors += fail(f"{path}: no obstructions")

    # every signal pin has a shape on one layer that reaches the outline
    for name, shapes in sorted(signals.items()):
        if not shapes:
            errors += fail(f"{path}: {name} has no shape")
            continue
        on_edge = [s for s in shapes if s[1] <= 0 or s[2] <= 0 or s[3] >= width or s[4] >= height]
        if not on_edge:
            errors += fail(f"{path}: {name} does not reach the outline")

    # abutment: east and west pairs on the same layer, width and y
    def edge_shape(name, side):
        for layer, x0, y0, x1, y1 in signals.get(name, []):
            if {"east": x1 >= width, "west": x0 <= 0, "north": y1 >= height, "south": y0 <= 0}[side]:
                return layer, x0, y0, x1, y1
        return None

    pairs = 0
    for first, second, sides, axis in [(a, b, ("east", "west"), "y") for a, b in EAST_WEST_PAIRS] + \
                                      [(a, b, ("north", "south"), "x") for a, b in NORTH_SOUTH_PAIRS]:
        for name in sorted(signals):
            if not name.startswith(first):
                continue
            partner = second + name[len(first):]
            if partner not in signals:
                errors += fail(f"{path}: {name} has no partner {partner}")
                continue
            here = edge_shape(name, sides[0])
            there = edge_shape(partner, sides[1])
            if here is None or there is None:
                errors += fail(f"{path}: {name} or {partner} is not on the {sides[0]} or {sides[1]} edge")
                continue
            span = (2, 4) if axis == "y" else (1, 3)
            if here[0] != there[0] or any(abs(here[i] - there[i]) > 1e-4 for i in span):
                errors += fail(f"{path}: {name} {here} does not meet {partner} {there}")
            pairs += 1
    print(f"{path}: {pairs} abutting pin pairs checked")

    # supply pins on the bump pads
    if bumps:
        pads = 0
        for i in range(int(width // BUMP_PITCH)):
            for j in range(int(height // BUMP_PITCH)):
                x = BUMP_OFFSET + BUMP_PITCH * i
                y = BUMP_OFFSET + BUMP_PITCH * j
                net, other = ("VDD", "VSS") if (i + j) % 2 == 0 else ("VSS", "VDD")
                covering = [s for s in pins.get(net, []) if s[0] == "M9"
                            and s[1] - 1e-4 <= x + PAD_SIZE / 2 and s[3] + 1e-4 >= x - PAD_SIZE / 2
                            and s[2] - 1e-4 <= y + PAD_SIZE / 2 and s[4] + 1e-4 >= y - PAD_SIZE / 2]
                wrong = [s for s in pins.get(other, []) if s[0] == "M9"
                         and s[1] < x + PAD_SIZE / 2 and s[3] > x - PAD_SIZE / 2
                         and s[2] < y + PAD_SIZE / 2 and s[4] > y - PAD_SIZE / 2]
                extent_x = max((s[3] for s in covering), default=0) - min((s[1] for s in covering), default=0)
                extent_y = max((s[4] for s in covering), default=0) - min((s[2] for s in covering), default=0)
                if not covering or extent_x < 0.75 * PAD_SIZE or extent_y < PAD_SIZE - 1e-4 or wrong:
                    errors += fail(f"{path}: bump ({x:g}, {y:g}) has no {net} pad on M9 in the pin")
                else:
                    pads += 1
        print(f"{path}: {pads} bump pads carry their VDD or VSS pin on M9")
    return errors


def check_gds(row_gds, tile_gds, tile_lef):
    import klayout.db as db

    errors = 0
    size, _, _ = read_lef(tile_lef)
    tile_layout = db.Layout()
    tile_layout.read(tile_gds)
    row_layout = db.Layout()
    row_layout.read(row_gds)
    for path, layout in ((tile_gds, tile_layout), (row_gds, row_layout)):
        ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
        if ghosts:
            errors += fail(f"{path}: {len(ghosts)} cells are referenced but not defined, such as {ghosts[0]}")

    tile = row_layout.cell("rtr_tile")
    if tile is None or tile.is_empty():
        return errors + fail(f"{row_gds}: rtr_tile is missing or empty")
    box = tile.dbbox()
    reference = tile_layout.cell("rtr_tile").dbbox()
    top = row_layout.top_cells()[0]
    copies = sum(1 for inst in top.each_inst() if inst.cell.name == "rtr_tile")
    print(f"{row_gds}: {copies} copies of rtr_tile, {tile.child_cells()} child cells, "
          f"{box.width():.3f} x {box.height():.3f} um")
    if copies != 8:
        errors += fail(f"{row_gds}: {copies} copies of rtr_tile instead of 8")
    if abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        errors += fail(f"{row_gds}: rtr_tile is {box.width()} x {box.height()} um, its LEF {size}")
    if tile.child_cells() != tile_layout.cell("rtr_tile").child_cells() or box != reference:
        errors += fail(f"{row_gds}: rtr_tile differs from {tile_gds}")
    return errors


def clock_tree_paths(path, clock, slew):
    """{timing_type: (rise, fall)} of the clock pin, read at the given input slew."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    templates = {name: [float(v) for v in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return None
    found = {}
    for kind, body in re.findall(r"timing_type : (\w+_clock_tree_path);(.*?)\n      \}", text[start:start + 20000], re.S):
        tables = re.findall(r'cell_(rise|fall)\((\w+)\)\s*\{\s*values\("([^"]*)"\)', body)
        values = {}
        for edge, template, numbers in tables:
            index = templates[template]
            points = [float(v) for v in numbers.split(",")]
            values[edge] = interpolate(index, points, slew)
        found.setdefault(kind, values)
    return found


def interpolate(index, points, x):
    for k in range(len(index) - 1):
        if index[k] <= x <= index[k + 1]:
            return points[k] + (points[k + 1] - points[k]) * (x - index[k]) / (index[k + 1] - index[k])
    return points[-1]


def check_liberty(libs, clock, slew):
    errors = 0
    print(f"insertion delay of {clock} at {slew:g} ps input slew, rise edge (min / max, ps)")
    for path in libs:
        paths = clock_tree_paths(path, clock, slew)
        if not paths or "min_clock_tree_path" not in paths or "max_clock_tree_path" not in paths:
            errors += fail(f"{path}: {clock} has no clock tree path arcs, so the view lacks its insertion delay")
            continue
        low = paths["min_clock_tree_path"]["rise"]
        high = paths["max_clock_tree_path"]["rise"]
        print(f"{path}: {low:.1f} / {high:.1f}, middle {(low + high) / 2:.1f}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--bumps", action="store_true")
    gds = commands.add_parser("gds")
    gds.add_argument("row_gds")
    gds.add_argument("tile_gds")
    gds.add_argument("tile_lef")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("libs", nargs="+")
    liberty.add_argument("--clock", default="clk")
    liberty.add_argument("--slew", type=float, default=20.0)
    args = parser.parse_args()

    if args.command == "lef":
        errors = check_lef(args.lef, args.bumps)
    elif args.command == "gds":
        errors = check_gds(args.row_gds, args.tile_gds, args.tile_lef)
    else:
        errors = check_liberty(args.libs, args.clock, args.slew)
    print("PASS" if not errors else f"{errors} failures")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

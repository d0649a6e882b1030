#!/usr/bin/env python3
"""Floorplan and scan targets of the tile and the row, held against the flow's DEF"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import netlist_cells, read_def, read_lefs  # noqa: E402

TILE_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.015
TILE_ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
ROW_WIDTH_STEP = 100.0
CHANNEL_MAX = 10.0
CLOCK_PIN_SLACK = 1.0
SCAN_CHAINS = 8
TILES = 8
TOP_LAYER = {"tile": "M5", "row": "M7"}
# The tile's links are on M4 and M5. The row may also use M6 and M7, which
# run the same way and carry its signals over the tiles.
EDGE_LAYERS = {
    "tile": {"west": ("M4",), "east": ("M4",), "north": ("M5",), "south": ("M5",)},
    "row": {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")},
}
EPSILON = 0.002

# edge of each port group, by name
EDGE_RULES = [
    (r"^(west_|ring_in_|scan_in)", "west"),
    (r"^(east_|ring_out_|scan_out)", "east"),
    (r"^north_", "north"),
    (r"^(south_|local_)", "south"),
]

# partner of an east pin on the west edge of the copy to the east
EAST_TO_WEST = [
    ("east_express_out_", "west_express_in_"),
    ("east_express_in_", "west_express_out_"),
    ("east_out_", "west_in_"),
    ("east_in_", "west_out_"),
    ("ring_out_", "ring_in_"),
    ("scan_out", "scan_in"),
]

# partner of a north pin on the south edge of the copy above
NORTH_TO_SOUTH = [
    ("north_out_", "south_in_"),
    ("north_in_", "south_out_"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def missing(self, name, path):
        self.result(name, False, f"missing input {path}")


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    return [lef / name for name in names]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def core_box(design):
    rows = sorted(design.rows, key=lambda row: row[2])
    height = rows[1][2] - rows[0][2] if len(rows) > 1 else 0.27
    x0 = min(row[1] for row in rows)
    x1 = max(row[1] + row[3] * row[5] for row in rows)
    return x0, rows[0][2], x1, rows[-1][2] + height


def pin_edge(box, die):
    x0, y0, x1, y1 = die
    touches = []
    if abs(box[0] - x0) < EPSILON:
        touches.append("west")
    if abs(box[2] - x1) < EPSILON:
        touches.append("east")
    if abs(box[1] - y0) < EPSILON:
        touches.append("south")
    if abs(box[3] - y1) < EPSILON:
        touches.append("north")
    return touches


def expected_edge(name, level):
    for pattern, edge in EDGE_RULES:
        if re.match(pattern, name):
            return edge
    # clocks, resets, test controls and row-wide signals
    return "north"


def partner(name, pairs):
    for mine, theirs in pairs:
        if name.startswith(mine):
            return theirs + name[len(mine):]
    return None


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_routing_layers(report, level, config_path, designs):
    if not Path(config_path).exists():
        report.missing("routing_layers", config_path)
        return
    settings = read_config(config_path)
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    ok = top == TOP_LAYER[level] and bottom in ("M1", "M2")
    report.result("routing_layers", ok, f"flow routes {bottom or '?'} to {top or '?'}, target M1 to {TOP_LAYER[level]}")
    limit = layer_number(TOP_LAYER[level])
    for design in designs:
        high = sorted(layer for layer in design.wire_layers if layer_number(layer) > limit)
        pins = sorted({pin.layer for pin in design.pins.values() if pin.net not in ("VDD", "VSS")
                       and layer_number(pin.layer) > limit})
        report.result("routed_layers", not high and not pins,
                      f"{design.name}: signal wires above {TOP_LAYER[level]}: {high or 'none'}, pins: {pins or 'none'}")


def check_pins(report, level, design):
    die = design.die
    width = die[2] - die[0]
    wrong = []
    for name, pin in sorted(design.pins.items()):
        if pin.net in ("VDD", "VSS") or pin.direction == "INOUT":
            continue
        if not pin.box:
            wrong.append(f"{name} unplaced")
            continue
        edge = expected_edge(name, level)
        touches = pin_edge(pin.box, die)
        if edge not in touches:
            wrong.append(f"{name} not on the {edge} edge")
        elif pin.layer not in EDGE_LAYERS[level][edge]:
            wrong.append(f"{name} on {pin.layer}, not {' or '.join(EDGE_LAYERS[level][edge])}")
    count = sum(1 for pin in design.pins.values() if pin.net not in ("VDD", "VSS"))
    report.result("pin_edges", not wrong,
                  f"{count - len(wrong)} of {count} signal pins on their edge and layer"
                  + (f"; {', '.join(wrong[:6])}{' and more' if len(wrong) > 6 else ''}" if wrong else ""))

    clock = design.pins.get("clk")
    if clock is None or not clock.box:
        report.result("clock_pin", False, "no placed clk pin")
    else:
        centre = (clock.box[0] + clock.box[2]) / 2
        middle = (die[0] + die[2]) / 2
        ok = "north" in pin_edge(clock.box, die) and abs(centre - middle) <= CLOCK_PIN_SLACK
        report.result("clock_pin", ok, f"clk at x = {centre:.3f} um on the north edge, middle {middle:.3f} um")
    return width


def check_abutment(report, design, pairs, axis, label):
    """Two copies side by side (axis x) or one above the other (axis y)."""
    die = design.die
    wrong = []
    count = 0
    for name, pin in sorted(design.pins.items()):
        other_name = partner(name, pairs)
        if other_name is None:
            continue
        count += 1
        other = design.pins.get(other_name)
        if other is None:
            wrong.append(f"{name} has no {other_name}")
            continue
        if not pin.box or not other.box:
            wrong.append(f"{name} or {other_name} unplaced")
            continue
        if axis == "x":
            reach = abs(pin.box[2] - die[2]) < EPSILON and abs(other.box[0] - die[0]) < EPSILON
            same_place = abs(pin.box[1] - other.box[1]) < EPSILON and abs(pin.box[3] - other.box[3]) < EPSILON
        else:
            reach = abs(pin.box[3] - die[3]) < EPSILON and abs(other.box[1] - die[1]) < EPSILON
            same_place = abs(pin.box[0] - other.box[0]) < EPSILON and abs(pin.box[2] - other.box[2]) < EPSILON
        if pin.layer != other.layer:
            wrong.append(f"{name} on {pin.layer}, {other_name} on {other.layer}")
        elif not same_place:
            wrong.append(f"{name} and {other_name} differ in {'y' if axis == 'x' else 'x'} or width")
        elif not reach:
            wrong.append(f"{name} or {other_name} stops short of the outline")
    report.result(label, count > 0 and not wrong,
                  f"{count - len(wrong)} of {count} pin pairs meet"
                  + (f"; {', '.join(wrong[:4])}{' and more' if len(wrong) > 4 else ''}" if wrong else ""))


def trace_scan(report, design, macros, label):
    """Follows each chain from scan_in[k] to scan_out[k] through buffers, latches and tiles."""
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def master(inst):
        component = design.components.get(inst)
        return component.master if component else ""

    def next_steps(net, came_from):
        found = []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for inst, pin in design.nets.get(current, []):
                if (inst, pin) == came_from:
                    continue
                cell = master(inst)
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("end", pin, None))
                elif cell.startswith("SDF") and pin == "SI":
                    out = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
                    found.append(("flop", inst, (out, (inst, "QN"))))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", inst, (pin_net.get((inst, "Q")), (inst, "Q"))))
                elif cell in macros and macros[cell].kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    out_pin = "scan_out" + pin[len("scan_in"):]
                    found.append(("tile", inst, (pin_net.get((inst, out_pin)), (inst, out_pin))))
                elif re.match(r"^(BUF|HB|INV)", cell) and pin == "A":
                    out = pin_net.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)
        return found

    chains = []
    problems = []
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        counts = {"flop": 0, "latch": 0, "tile": 0}
        tiles = []
        came_from = ("PIN", port)
        ended = None
        for _ in range(1_000_000):
            if net is None:
                break
            steps = next_steps(net, came_from)
            if len(steps) != 1:
                if not steps:
                    problems.append(f"chain {index} stops after {counts['flop']} flops")
                else:
                    problems.append(f"chain {index} forks after {counts['flop']} flops")
                break
            kind, name, following = steps[0]
            if kind == "end":
                ended = name
                break
            counts[kind] += 1
            if kind == "tile":
                tiles.append(name)
            net, came_from = following
        if ended is not None and ended != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ended}")
        if ended is not None:
            chains.append((index, counts, tiles))
    complete = len(chains) == SCAN_CHAINS and not problems
    detail = ", ".join(f"{i}: {c['flop']} flops, {c['latch']} latches" + (f", {c['tile']} tiles" if c["tile"] else "")
                       for i, c, _ in chains)
    report.result(label, complete,
                  f"{len(chains)} of {SCAN_CHAINS} chains from scan_in to scan_out"
                  + (f" ({detail})" if detail else "") + (f"; {'; '.join(problems)}" if problems else ""))
    return chains


def check_tile(args, report):
    lefs = read_lefs(kit_lefs())
    for path in (args.synth, args.floorplan, args.placed):
        if not Path(path).exists():
            report.missing("inputs", path)
    if report.failed:
        return

    # outline
    floorplan = read_def(args.floorplan)
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = netlist_cells(args.synth)
    unknown = sorted({cell for cell in cells.values() if cell not in lefs})
    cell_area = sum(lefs[cell].width * lefs[cell].height for cell in cells.values() if cell in lefs)
    utilization = cell_area / core_area if core_area else 0.0
    report.result("utilization", abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE and not unknown,
                  f"{len(cells)} synthesized cells, {cell_area:.0f} um2 in a core of {core_area:.0f} um2: "
                  f"{100 * utilization:.1f}%, target {100 * TILE_UTILIZATION:.0f}%"
                  + (f"; no LEF for {', '.join(unknown[:4])}" if unknown else ""))
    die = floorplan.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height if height else 0.0
    report.result("aspect", abs(aspect / TILE_ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1, target {TILE_ASPECT}:1")

    # placed design
    placed = read_def(args.placed, nets=args.scan)
    check_pins(report, "tile", placed)
    check_abutment(report, placed, EAST_TO_WEST, "x", "channel_pairs")
    check_routing_layers(report, "tile", args.config, [placed])
    if args.scan:
        trace_scan(report, placed, lefs, "scan_chains")


def check_row(args, report):
    for path in (args.tile_lef, args.placed):
        if not Path(path).exists():
            report.missing("inputs", path)
    if report.failed:
        return
    lefs = read_lefs(kit_lefs() + [Path(args.tile_lef)])
    tile = lefs.get("rtr_tile")
    if tile is None:
        report.result("inputs", False, f"{args.tile_lef} has no rtr_tile")
        return

    placed = read_def(args.placed, nets=args.scan)
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    steps = width / ROW_WIDTH_STEP
    report.result("row_width", abs(steps - round(steps)) * ROW_WIDTH_STEP < EPSILON,
                  f"die {width:.3f} x {height:.3f} um, width a multiple of {ROW_WIDTH_STEP:.0f} um")

    # tiles west to east
    tiles = [placed.components.get(f"u_tile_{k}") for k in range(TILES)]
    if any(t is None or t.status == "UNPLACED" for t in tiles):
        report.result("tile_line", False, "not every u_tile_k is placed")
        return
    rotated = [t.name for t in tiles if t.orient not in ("N", "S", "FN", "FS")]
    in_line = all(abs(t.y - tiles[0].y) < EPSILON for t in tiles) and not rotated
    in_order = all(a.x < b.x for a, b in zip(tiles, tiles[1:]))
    report.result("tile_line", in_line and in_order,
                  f"u_tile_0 to u_tile_{TILES - 1} at y = {tiles[0].y:.3f} um, west to east"
                  + (f"; rotated: {', '.join(rotated)}" if rotated else ""))
    channels = [(a.x + tile.width, b.x) for a, b in zip(tiles, tiles[1:])]
    gaps = [right - left for left, right in channels]
    report.result("channels", all(-EPSILON < gap <= CHANNEL_MAX + EPSILON for gap in gaps),
                  "channels " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {CHANNEL_MAX:.0f} um")

    # express stages, in the channels that split each link in thirds
    spans = {c: channels[c] for c in range(TILES - 1)}
    spans["west"] = (die[0], tiles[0].x)
    spans["east"] = (tiles[-1].x + tile.width, die[2])
    places = {}
    for k in range(4):
        places[f"u_express_east_{k}_stage_0"] = k + 1
        places[f"u_express_east_{k}_stage_1"] = k + 2
        places[f"u_express_west_{k + 4}_stage_0"] = k + 2
        places[f"u_express_west_{k + 4}_stage_1"] = k + 1
        for side in ("west", "east"):
            for way in ("in", "out"):
                places[f"u_{side}_express_{way}_{k}_stage"] = side
    outside = []
    counted = 0
    for component in placed.components.values():
        stage = component.name.split(".")[0]
        if stage not in places or not re.match(r"^(SDF|DFF)", component.master):
            continue
        counted += 1
        left, right = spans[places[stage]]
        size = lefs.get(component.master)
        cell_width = size.width if size else 0.0
        if component.x < left - EPSILON or component.x + cell_width > right + EPSILON:
            outside.append(component.name)
    stages_seen = {c.name.split(".")[0] for c in placed.components.values()} & set(places)
    ok = counted > 0 and not outside and len(stages_seen) == len(places)
    report.result("express_stages", ok,
                  f"{counted} flops of {len(stages_seen)} of {len(places)} stages, {len(outside)} outside their channel"
                  + (f"; {', '.join(outside[:4])}" if outside else ""))

    check_pins(report, "row", placed)
    check_abutment(report, placed, EAST_TO_WEST, "x", "abutment_east_west")
    check_abutment(report, placed, NORTH_TO_SOUTH, "y", "abutment_north_south")
    check_routing_layers(report, "row", args.config, [placed])
    if args.scan:
        chains = trace_scan(report, placed, lefs, "scan_chains")
        through = [index for index, counts, names in chains if names == [f"u_tile_{k}" for k in range(TILES)]]
        report.result("scan_tiles", len(through) == SCAN_CHAINS,
                      f"{len(through)} of {SCAN_CHAINS} row chains pass u_tile_0 to u_tile_{TILES - 1} in order")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "row"])
    parser.add_argument("--synth", help="synthesized netlist (tile)")
    parser.add_argument("--floorplan", help="floorplan DEF (tile)")
    parser.add_argument("--placed", required=True, help="placed or later DEF")
    parser.add_argument("--tile-lef", help="the tile's abstract (row)")
    parser.add_argument("--config", required=True, help="the flow's config.mk of this level")
    parser.add_argument("--scan", action="store_true", help="trace the stitched scan chains")
    args = parser.parse_args()

    report = Report()
    if args.level == "tile":
        if not args.synth or not args.floorplan:
            parser.error("the tile needs --synth and --floorplan")
        check_tile(args, report)
    else:
        if not args.tile_lef:
            parser.error("the row needs --tile-lef")
        check_row(args, report)
    print(f"floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())

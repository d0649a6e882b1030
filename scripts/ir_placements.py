#!/usr/bin/env python3
"""Static IR drop of each tile placement in the row, row grid and tile grid added"""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL ir-placements: {message}")
    return 1


def record_figure(path, design, figure):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == design and row["figure"] == figure:
                return float(row["value"])
    raise KeyError(f"{path} has no {design} {figure}")


def nominal_voltage(liberty):
    match = re.search(r"nom_voltage\s*:\s*([0-9.eE+-]+)", Path(liberty).read_text())
    if not match:
        raise KeyError(f"{liberty} gives no nom_voltage")
    return float(match.group(1))


def prepare(args):
    inputs = args.require + [args.sources, args.record, args.liberty, args.cell_power]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        return fail("missing input " + ", ".join(missing))
    try:
        config = tomllib.loads(Path(args.sources).read_text())
        sources = config["power"]["sources"]
        volts = nominal_voltage(args.liberty)
        block_mw = record_figure(args.record, args.block, "power_mw")
        with open(args.cell_power, newline="") as handle:
            cell_mw = 1000.0 * sum(float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t"))
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        return fail(f"unreadable input: {error}")
    if abs(cell_mw - block_mw) > 0.01 * block_mw:
        return fail(f"{args.cell_power} adds up to {cell_mw:.4f} mW and {args.record} gives {block_mw} mW; "
                    "both must come from the same power run")

    out = Path(args.out)
    # A feed point takes every grid node within half the size around it. The
    # M9 nodes sit at the M8 vias, about 0.4 um apart along a strap, so 1 um
    # takes the three or four nearest.
    for net in NETS:
        points = sources.get(net, [])
        if not points:
            return fail(f"{args.sources} lists no feed point for {net}")
        level = volts if net == "VDD" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {args.source_size:.3f}, {level}" for _, x, y in points]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    (out / "settings.sh").write_text(
        f"export IR_SUPPLY_V={volts}\n"
        f"export IR_BLOCK_POWER_W={block_mw / 1000.0}\n")
    print(f"ir-placements: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points, "
          f"{args.block} at {block_mw} mW measured, supply {volts} V")
    return 0


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        raise KeyError(f"{path} has no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def read_log(folder):
    log = Path(folder) / "ir.log"
    if not log.is_file():
        raise KeyError(f"no log in {folder}")
    text = log.read_text()
    for net in NETS:
        if f"IR done {net}" not in text or not (Path(folder) / f"{net}.voltage.csv").is_file():
            raise KeyError(f"the run in {folder} reported no drop for {net}")
    figures = {}
    cells = re.search(r"^IR cells (\d+) drawing (\S+) W", text, re.M)
    blocks = re.search(r"^IR blocks (\d+) drawing (\S+) W each", text, re.M)
    figures["cells_w"] = float(cells.group(2)) if cells else 0.0
    figures["block_w"] = float(blocks.group(2)) if blocks else 0.0
    figures["blocks"] = int(blocks.group(1)) if blocks else 0
    figures["total_w"] = figures["cells_w"] + figures["blocks"] * figures["block_w"]
    return figures


def worst(folder, net, supply, instances=None):
    """Worst drop in volts on a net, for each named instance, or over all pins with the pin's instance"""
    drops = {}
    with open(Path(folder) / f"{net}.voltage.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"]
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            if instances is None:
                if drop > drops.get("all", (-1.0, ""))[0]:
                    drops["all"] = (drop, name)
            elif name in instances:
                drops[name] = max(drops.get(name, drop), drop)
    return drops


def table(args):
    scale = args.scale
    try:
        supply = float(re.search(r"IR_SUPPLY_V=(\S+)", Path(args.settings).read_text()).group(1))
        row_power = read_log(args.row)
        tile_power = read_log(args.tile)
        row_share = tomllib.loads(Path(args.row_limits).read_text())["limits"]["ir_drop_pct"]
        tile_share = tomllib.loads(Path(args.tile_limits).read_text())["limits"]["ir_drop_pct"]
        width, height = lef_size(args.lef, args.block)
    except (KeyError, AttributeError, OSError, tomllib.TOMLDecodeError) as error:
        return fail(str(error))

    with open(Path(args.row) / "placements.csv", newline="") as handle:
        placements = [row for row in csv.DictReader(handle) if row["master"] == args.block]
    if not placements:
        return fail(f"the row holds no {args.block}")
    for place in placements:
        if abs(float(place["width_um"]) - width) > 0.01 or abs(float(place["height_um"]) - height) > 0.01:
            return fail(f"{place['instance']} is {place['width_um']} x {place['height_um']} um in the row, "
                        f"{width} x {height} um in {args.lef}; rebuild the row on the current abstract")
    names = {place["instance"] for place in placements}

    row_drop = {net: worst(args.row, net, supply, names) for net in NETS}
    row_any = {net: worst(args.row, net, supply).get("all") for net in NETS}
    tile_any = {net: worst(args.tile, net, supply).get("all") for net in NETS}
    for net in NETS:
        absent = sorted(names - set(row_drop[net]))
        if absent or tile_any[net] is None:
            return fail(f"no {net} voltage for {', '.join(absent) or 'the tile'}")
    tile_drop = {net: tile_any[net][0] for net in NETS}

    def pct(volts):
        return 100.0 * volts / supply

    limit = args.limit
    row_limit = scale * row_share
    tile_limit = scale * tile_share
    lines = [
        f"Static IR drop of each tile placement at {scale} times the workload's power, "
        "from the router's own analysis (a cross-check of the sign-off table)",
        f"(percent of the {supply} V supply; the row's drop is its worst at the tile's own pins)",
        "",
        f"row grid: {row_power['total_w'] * 1000:.2f} mW, of which the row's own cells "
        f"{row_power['cells_w'] * 1000:.2f} mW and each {args.block} {row_power['block_w'] * 1000:.4f} mW,",
        f"  fed at the bump points of {args.sources}",
        f"tile grid: {tile_power['total_w'] * 1000:.4f} mW, fed over its M5 pins",
        "worst anywhere: row " + ", ".join(f"{net} {pct(row_any[net][0]):.2f} ({row_any[net][1]})" for net in NETS)
        + "; tile " + ", ".join(f"{net} {pct(tile_any[net][0]):.2f} ({tile_any[net][1]})" for net in NETS),
        f"limits: {limit:.2f} per rail in all, of which row {row_limit:.2f} and tile {tile_limit:.2f} "
        f"({row_share} and {tile_share} at measured power)",
        "",
        f"{'tile':<10}{'x (um)':>9}{'x mod 100':>11}  {'rail':<5}{'row %':>7}{'tile %':>8}{'total %':>9}"
        f"{'limit %':>9}  result",
    ]
    failed = []
    shares = []
    for place in sorted(placements, key=lambda p: float(p["x_um"])):
        name = place["instance"]
        x = float(place["x_um"])
        for net in NETS:
            row = pct(row_drop[net][name])
            tile = pct(tile_drop[net])
            total = row + tile
            result = "PASS" if total <= limit else "FAIL"
            if result == "FAIL":
                failed.append(f"{name} {net}")
            if row > row_limit:
                shares.append(f"{name} {net} row {row:.2f}")
            lines.append(f"{name:<10}{x:>9.3f}{x % 100:>11.3f}  {net:<5}{row:>7.2f}{tile:>8.2f}{total:>9.2f}"
                         f"{limit:>9.2f}  {result}")
    if any(pct(tile_drop[net]) > tile_limit for net in NETS):
        shares.append(f"tile {max(pct(tile_drop[net]) for net in NETS):.2f}")
    both = max(placements, key=lambda p: sum(row_drop[net][p["instance"]] for net in NETS))["instance"]
    lines.append("")
    lines.append(f"VDD drop and VSS bounce added, worst placement: {both} "
                 f"{sum(pct(row_drop[net][both] + tile_drop[net]) for net in NETS):.2f}")
    if shares:
        lines.append(f"over the level's share (total still judged): {', '.join(shares)}")
    verdict = (f"FAIL ir-placements-router: {len(failed)} of {2 * len(placements)} placement rails over "
               f"{limit:.2f}%" if failed else
               f"PASS ir-placements-router: all {len(placements)} placements within {limit:.2f}% on both rails")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failed else 0


# Placement table from the sign-off runs

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_voltages(path, net, supply):
    """Every line of a sign-off voltage file as (instance, x, y, drop in volts)"""
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    if not text.endswith("\n"):
        raise InputError(f"{path} ends inside a line")
    lines = text.splitlines()
    if not lines or lines[0].split(",") != VOLTAGE_HEADER:
        raise InputError(f"{path}:1 is not the header {','.join(VOLTAGE_HEADER)}")
    entries = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(VOLTAGE_HEADER) or fields[1] != net or not fields[0]:
                raise ValueError
            x, y, volts = (float(field) for field in fields[3:])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number} unparsed: {line[:80]!r}") from None
        drop = supply - volts if net == "VDD" else volts
        entries.append((fields[0], x, y, drop))
    if not entries:
        raise InputError(f"{path} holds no voltages")
    return entries


def log_figures(path):
    """Supply and worst drop that the solver printed for one net"""
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not supply or not worst:
        raise InputError(f"{path} gives no supply or worst drop")
    return float(supply.group(1)), worst.group(1)


def printed_tolerance(figure):
    """Half a unit in the last printed digit of a figure such as 1.07e-02"""
    mantissa, _, exponent = figure.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (int(exponent or 0) - decimals)


def file_stamp(path):
    when = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
    return f"{path.name} {when} sha256 {digest}"


def read_run(folder, design, supply):
    """A sign-off run's identity and the drop of every line of its voltage files"""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
        name = report["name"]
        verdict = report["verdict"]
        ir_status = report["checks"]["ir"]["status"]
        ir_pct = report["figures"]["ir_drop_pct"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report_path} is unreadable: {error}") from None
    if name != design:
        raise InputError(f"{report_path} is a run of {name}, not {design}")

    run = {"name": name, "stamps": [file_stamp(report_path)],
           "summary": f"{name}, verdict {verdict}, ir check {ir_status} at {ir_pct:.4f}%"}
    for net in NETS:
        voltage_path = folder / "ir" / f"{net}.voltage.csv"
        entries = read_voltages(voltage_path, net, supply)
        log_supply, log_worst = log_figures(folder / "ir" / f"{net}.log")

        # A file cut at a line boundary parses cleanly, so its worst line is
        # held against the worst that the solver printed.
        worst = max(entries, key=lambda entry: entry[3])
        if abs(worst[3] - float(log_worst)) > printed_tolerance(log_worst) + 1e-9:
            raise InputError(f"{voltage_path} is incomplete: its worst drop is {worst[3] * 1000:.3f} mV "
                             f"and {net}.log gives {log_worst} V")
        if net == "VDD" and abs(log_supply - supply) > printed_tolerance(f"{log_supply:.2e}") + 1e-9:
            raise InputError(f"the {name} run took {log_supply} V and the Liberty view gives {supply} V")
        run[net] = entries
        run[f"worst_{net}"] = worst
        run["stamps"].append(file_stamp(voltage_path))
    return run


def check_signoff(args):
    tiles = args.tiles
    try:
        supply = nominal_voltage(args.liberty)
        row = read_run(args.row, args.row_design, supply)
        tile = read_run(args.tile, args.block, supply)
    except (InputError, KeyError, OSError) as error:
        return fail(str(error))

    # The row's run models a tile as one node per rail, fed from the middle
    # of each of its M5 pin straps, and draws the whole tile's current there.
    terminals = {net: {} for net in NETS}
    for net in NETS:
        for name, x, y, drop in row[net]:
            if name in tiles:
                if name in terminals[net]:
                    return fail(f"{args.row}/ir/{net}.voltage.csv has {name} twice")
                terminals[net][name] = (x, y, drop)
        absent = [name for name in tiles if name not in terminals[net]]
        if absent:
            return fail(f"{args.row}/ir/{net}.voltage.csv has no {net} terminal for {', '.join(absent)}")

    def pct(volts):
        return 100.0 * volts / supply

    scale = args.scale
    limit = args.limit
    lines = [
        f"Static IR drop of each tile placement from the sign-off runs, at {scale} times their power",
        f"supply {supply} V from {Path(args.liberty).name}, limit {limit:.2f}% per rail, "
        "VSS drop taken as the rise above 0 V",
        f"row run:  {row['summary']}",
        *(f"  {stamp}" for stamp in row["stamps"]),
        f"tile run: {tile['summary']}",
        *(f"  {stamp}" for stamp in tile["stamps"]),
        "row drop at the tile instance's own supply terminal (x is the centre of its pins), "
        "tile drop the worst line of the tile's run",
        "tile run worst: " + ", ".join(
            f"{net} {pct(tile[f'worst_{net}'][3]):.3f}% at {tile[f'worst_{net}'][0]}" for net in NETS),
        "",
        f"{'tile':<10}{'rail':<6}{'x (um)':>9}{'x mod 100':>11}{'row mV':>9}"
        f"{'row %':>8}{'tile %':>8}{'total %':>9}{'limit %':>9}  result",
        f"{'':<10}{'':<6}{'':>9}{'':>11}{'at 1x':>9}{f'at {scale}x':>25}",
    ]
    rows = []
    failed = []
    for name in tiles:
        for net in NETS:
            x, _, drop = terminals[net][name]
            row_pct = scale * pct(drop)
            tile_pct = scale * pct(tile[f"worst_{net}"][3])
            total = row_pct + tile_pct
            result = "PASS" if total <= limit else "FAIL"
            if result == "FAIL":
                failed.append(f"{name} {net} {total:.2f}%")
            rows.append({"instance": name, "rail": net, "x_um": f"{x:.3f}", "row_drop_mv": f"{1000 * drop:.3f}",
                         "row_pct": f"{row_pct:.3f}", "tile_pct": f"{tile_pct:.3f}", "scale": scale,
                         "total_pct": f"{total:.3f}", "limit_pct": f"{limit:.2f}", "result": result})
            lines.append(f"{name:<10}{net:<6}{x:>9.3f}{x % 100:>11.3f}{1000 * drop:>9.3f}"
                         f"{row_pct:>8.3f}{tile_pct:>8.3f}{total:>9.3f}{limit:>9.2f}  {result}")

    worst = max(rows, key=lambda entry: float(entry["total_pct"]))
    lines.append("")
    if failed:
        lines.append(f"FAIL ir-placements: {len(failed)} of {len(rows)} placement rails over {limit:.2f}%: "
                     + ", ".join(failed))
    else:
        lines.append(f"PASS ir-placements: all {len(tiles)} placements within {limit:.2f}% on both rails, "
                     f"worst {worst['instance']} {worst['rail']} {float(worst['total_pct']):.2f}%")
    text = "\n".join(lines) + "\n"

    out = Path(args.out)
    (out / "ir_placements.txt").write_text(text)
    with open(out / "ir_placements.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    check = steps.add_parser("signoff", help="the placement table from the sign-off runs of both levels")
    check.add_argument("--row", required=True, help="folder of the row's sign-off run")
    check.add_argument("--tile", required=True, help="folder of the tile's sign-off run")
    check.add_argument("--row-design", default="rtr_row")
    check.add_argument("--block", default="rtr_tile")
    check.add_argument("--tiles", nargs="+", required=True, help="every tile instance of the row")
    check.add_argument("--liberty", required=True, help="the tile's view at the power corner, for its supply")
    check.add_argument("--scale", type=float, required=True)
    check.add_argument("--limit", type=float, required=True, help="percent per rail, both levels")
    check.add_argument("--out", required=True)

    first = steps.add_parser("prepare", help="feed point files and settings for the router's runs")
    first.add_argument("--sources", required=True, help="configuration with [power.sources]")
    first.add_argument("--record", required=True, help="recorded sign-off figures (CSV)")
    first.add_argument("--block", default="rtr_tile")
    first.add_argument("--cell-power", required=True, help="the block's power of each cell, from the same run")
    first.add_argument("--liberty", required=True, help="the block's view at the power corner, for its supply")
    first.add_argument("--source-size", type=float, default=1.0)
    first.add_argument("--require", nargs="*", default=[], help="further inputs that must exist")
    first.add_argument("--out", required=True)

    last = steps.add_parser("table", help="the placement table from the router's runs")
    last.add_argument("--row", required=True, help="folder of the row's run")
    last.add_argument("--tile", required=True, help="folder of the tile's run")
    last.add_argument("--settings", required=True)
    last.add_argument("--sources", required=True)
    last.add_argument("--lef", required=True)
    last.add_argument("--block", default="rtr_tile")
    last.add_argument("--scale", type=float, required=True)
    last.add_argument("--limit", type=float, required=True, help="percent per rail, both levels")
    last.add_argument("--row-limits", required=True)
    last.add_argument("--tile-limits", required=True)
    last.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"signoff": check_signoff, "prepare": prepare, "table": table}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())

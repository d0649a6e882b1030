#!/usr/bin/env python3
"""Scan flops and chains of the routed row, with each flop's clock domain, for the scan shift bench."""

import argparse
import glob
import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
TREE_INPUTS = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)


def read_models(model_dir):
    outputs = {}
    for path in glob.glob(os.path.join(model_dir, "*.v")):
        text = open(path).read()
        for body in re.findall(r"^module\s+(.*?)^endmodule", text, re.M | re.S):
            name = cell_base(re.match(r"(\w+)", body).group(1))
            pins = set()
            for decl in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                pins.update(p.strip() for p in decl.split(","))
            outputs[name] = pins
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_pins(body):
    # .PIN(expr) pairs; expr may hold braces and escaped names
    pins = {}
    index = 0
    while True:
        dot = body.find(".", index)
        if dot < 0:
            return pins
        paren = body.find("(", dot)
        pin = body[dot + 1:paren].strip()
        depth = 0
        end = paren
        while True:
            char = body[end]
            if char == "\\":
                while not body[end].isspace():
                    end += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = body[paren + 1:end].strip()
        index = end + 1


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        ports = {}
        for direction, decl in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            ports[decl.split()[-1]] = direction
        instances = []
        for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if cell in KEYWORDS:
                continue
            instances.append((cell, net_name(inst), split_pins(pins)))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def drivers(module, outputs):
    driven = {}
    for cell, inst, pins in module["instances"]:
        for pin in outputs.get(cell_base(cell), ()):
            if pin in pins and pins[pin]:
                driven[net_name(pins[pin])] = (cell, inst, pins)
    return driven


def clock_root(net, module, driven):
    # walk up the clock tree through buffers, inverters and clock gates
    seen = set()
    while net not in seen:
        seen.add(net)
        if module["ports"].get(net) == "input":
            return ("port", net)
        if net not in driven:
            return ("open", net)
        cell, inst, pins = driven[net]
        base = cell_base(cell)
        follow = next((pin for prefix, pin in TREE_INPUTS.items() if base.startswith(prefix)), None)
        if follow is None or follow not in pins:
            return ("cell", inst)
        net = net_name(pins[follow])
    return ("loop", net)


def bits(expr, width):
    # a pin's connection as a list of nets, least significant bit first
    expr = expr.strip()
    if expr.startswith("{"):
        items = re.findall(r"\\\S+\s|[^,{}\s]+", expr)
        nets = [net_name(item) for item in items]
    else:
        name = net_name(expr)
        nets = [f"{name}[{index}]" for index in range(width - 1, -1, -1)] if width > 1 else [name]
    if len(nets) != width:
        sys.exit(f"scan flops: cannot split {expr[:60]} into {width} bits")
    return nets[::-1]


def trace_chain(net, module, driven, stop_ports, box=None):
    """Walk a scan path back from net to an input port: flops, inversions, and tile hops."""
    flops_seen = []
    inversions = 0
    hops = []
    items = []
    nets_seen = set()
    while True:
        if net in stop_ports:
            trace_chain.items = items[::-1]
            return net, flops_seen, inversions, hops
        if net in nets_seen:
            sys.exit(f"scan flops: scan path loops at {net}")
        nets_seen.add(net)
        if box is not None and net in box:
            inst, index, net = box[net]
            hops.append((inst, index))
            items.append(("tile", inst, index))
            continue
        if net not in driven:
            sys.exit(f"scan flops: scan path ends at undriven net {net}")
        cell, inst, pins = driven[net]
        base = cell_base(cell)
        if base.startswith("SDF"):
            flops_seen.append(inst)
            items.append(("flop", inst, None))
            inversions += 1
            net = net_name(pins["SI"])
        elif base.startswith("DLL") or base.startswith("DHL"):
            net = net_name(pins["D"])
        elif base.startswith("BUF") or base.startswith("HB"):
            net = net_name(pins["A"])
        elif base.startswith("INV") or base.startswith("CKINV"):
            inversions += 1
            net = net_name(pins["A"])
        else:
            sys.exit(f"scan flops: {cell} {inst} on a scan path")


def flops(module):
    for cell, inst, pins in module["instances"]:
        base = cell_base(cell)
        if base.startswith("SDF") or base.startswith("DFF"):
            yield cell, inst, pins


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--row", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_models(args.models)
    row = read_netlist(args.row).get("rtr_row")
    tile = read_netlist(args.tile).get("rtr_tile")
    if row is None or tile is None:
        sys.exit("scan flops: rtr_row or rtr_tile missing from the netlists")
    missing = {cell_base(c) for m in (row, tile) for c, _, _ in m["instances"]} - set(outputs) - {"rtr_tile"}
    if missing:
        sys.exit("scan flops: no model for " + " ".join(sorted(missing)))

    # the row's two clock selects are the domain roots
    roots = {"u_core_clock_mux.u_select": "core", "u_ring_clock_mux.u_select": "ring"}
    row_driven = drivers(row, outputs)
    tile_driven = drivers(tile, outputs)

    def row_domain(net):
        kind, name = clock_root(net, row, row_driven)
        return roots.get(name) if kind == "cell" else None

    tiles = sorted((inst, pins) for cell, inst, pins in row["instances"] if cell == "rtr_tile")
    if len(tiles) != 8:
        sys.exit(f"scan flops: {len(tiles)} tile instances in the row")
    tile_port_domain = {}
    for inst, pins in tiles:
        for port in ("clk", "ring_clk"):
            domain = row_domain(net_name(pins[port]))
            if tile_port_domain.setdefault(port, domain) != domain or domain is None:
                sys.exit(f"scan flops: {inst}.{port} is on no single domain ({domain})")

    entries = []
    errors = []
    for cell, inst, pins in flops(row):
        domain = row_domain(net_name(pins["CLK"]))
        entries.append((domain, f"{args.dut}.{escaped(inst)}", cell))
        if domain is None:
            errors.append(f"row flop {inst}: clock {clock_root(net_name(pins['CLK']), row, row_driven)}")
    tile_entries = []
    for cell, inst, pins in flops(tile):
        kind, name = clock_root(net_name(pins["CLK"]), tile, tile_driven)
        domain = tile_port_domain.get(name) if kind == "port" else None
        tile_entries.append((domain, inst, cell))
        if domain is None:
            errors.append(f"tile flop {inst}: clock {kind} {name}")
    for tile_inst, _ in tiles:
        for domain, inst, cell in tile_entries:
            entries.append((domain, f"{args.dut}.{tile_inst}.{escaped(inst)}", cell))
    if errors:
        sys.exit("scan flops: flops on no known clock\n  " + "\n  ".join(errors[:20]))

    # chains inside the tile, from each scan_out bit back to a scan_in bit
    tile_in = {f"scan_in[{index}]" for index in range(8)}
    tile_chains = {}
    tile_orders = {}
    for index in range(8):
        start, chain, inversions, _ = trace_chain(f"scan_out[{index}]", tile, tile_driven, tile_in)
        tile_chains[index] = (int(start[8:-1]), len(chain), inversions % 2)
        tile_orders[index] = trace_chain.items
    tile_on_chains = sum(chain[1] for chain in tile_chains.values())

    # chains of the row through its own flops and the tiles
    row_in = {f"scan_in[{index}]" for index in range(8)}
    box = {}
    for inst, pins in tiles:
        scan_in = bits(pins["scan_in"], 8)
        for index, net in enumerate(bits(pins["scan_out"], 8)):
            box[net] = (inst, index, scan_in[tile_chains[index][0]])
    chains = []
    orders = []
    row_on_chains = 0
    for index in range(8):
        start, chain, inversions, hops = trace_chain(f"scan_out[{index}]", row, row_driven, row_in, box)
        orders.append((start, index, trace_chain.items))
        length = len(chain)
        row_on_chains += len(chain)
        for _, tile_index in hops:
            length += tile_chains[tile_index][1]
            inversions += tile_chains[tile_index][2]
        chains.append((start, length, inversions % 2, len(hops)))
    row_own = sum(1 for _ in flops(row))
    if tile_on_chains != len(tile_entries) or row_on_chains != row_own:
        print(f"scan flops: chains reach {row_on_chains} of the row's {row_own} flops "
              f"and {tile_on_chains} of the tile's {len(tile_entries)}")

    scan = [e for e in entries if cell_base(e[2]).startswith("SDF")]
    scan.sort(key=lambda e: e[0] != "core")
    core_count = sum(1 for e in scan if e[0] == "core")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    with open(args.out, "w") as out:
        out.write("// generated by tb/scan/scan_flops.py from the routed netlists\n")
        out.write(f"localparam int FLOP_COUNT = {len(entries)};\n")
        out.write(f"localparam int SCAN_COUNT = {len(scan)};\n")
        out.write(f"localparam int CORE_COUNT = {core_count};\n")
        out.write(f"localparam int ROW_FLOPS = {row_own};\n")
        out.write(f"localparam int TILE_FLOPS = {len(tile_entries)};\n")
        out.write("localparam int CHAIN_LENGTH [8] = '{" + ", ".join(str(c[1]) for c in chains) + "};\n")
        out.write("localparam bit CHAIN_INVERSION [8] = '{" + ", ".join(str(c[2]) for c in chains) + "};\n")
        out.write("localparam int CHAIN_START [8] = '{" + ", ".join(c[0][8:-1] for c in chains) + "};\n")
        out.write("task automatic sample_flops(output logic [SCAN_COUNT-1:0] qn, output logic [SCAN_COUNT-1:0] si);\n")
        for index, (domain, path, cell) in enumerate(scan):
            out.write(f"  qn[{index}] = {path}.QN;\n")
            out.write(f"  si[{index}] = {path}.SI;\n")
        out.write("endtask\n")
    # shift order of each chain, from its scan_in to its scan_out
    with open(os.path.join(os.path.dirname(os.path.abspath(args.out)), "scan_chains.txt"), "w") as order:
        order.write("# generated by tb/scan/scan_flops.py from the routed netlists\n")
        order.write("# chain position instance\n")
        for start, index, items in orders:
            position = 0
            for kind, name, detail in items:
                names = [name] if kind == "flop" else \
                    [f"{name}/{item[1]}" for item in tile_orders[detail] if item[0] == "flop"]
                for flop in names:
                    order.write(f"{index} {position} {flop}\n")
                    position += 1
            if position != chains[index][1]:
                sys.exit(f"scan flops: chain {index} lists {position} flops, not {chains[index][1]}")
    with open(os.path.splitext(args.out)[0] + ".txt", "w") as names:
        for index, (domain, path, cell) in enumerate(scan):
            names.write(f"{index} {domain} {path.strip()} {cell}\n")

    tile_core = sum(1 for e in tile_entries if e[0] == "core")
    row_core = sum(1 for e in entries[:len(entries) - 8 * len(tile_entries)] if e[0] == "core")
    row_total = len(entries) - 8 * len(tile_entries)
    print(f"scan flops: row {row_total} ({row_core} core, {row_total - row_core} ring), "
          f"tile {len(tile_entries)} ({tile_core} core, {len(tile_entries) - tile_core} ring) x 8, "
          f"total {len(entries)}, scan {len(scan)}, core {core_count}, ring {len(scan) - core_count}")
    for index, (start, length, inversion, hops) in enumerate(chains):
        print(f"scan flops: chain {start} to scan_out[{index}], {length} flops through {hops} tiles, "
              f"inversion {inversion}")


if __name__ == "__main__":
    main()

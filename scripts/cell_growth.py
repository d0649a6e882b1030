#!/usr/bin/env python3
"""Cells of a level by kind at each stage of the flow, from the stages' databases"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_route", "6_final"]
OTHER_LIMIT = 2.0

# The router's Tcl lists every instance with its master, area and signal
# pins, and every port, one a line.
LISTING_TCL = """\
read_db $::env(CELL_GROWTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_GROWTH_LIST) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set line [list [$inst getName] [$master getName] \\
    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend line [$iterm getIoType]:[[$iterm getMTerm] getName]:[$net getName]
    }
  }
  puts $out [join $line]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $out "@ [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}
close $out
"""

# Kinds by instance name or master, the first match winning. A cell that
# none of them marks must keep a name from synthesis, or it counts as other.
KINDS = [
    ("macros", "master", r"^rtr_tile$"),
    ("taps and end caps", "master", r"^TAPCELL"),
    ("fill and decap", "master", r"^(FILLER|DECAP)"),
    ("tie cells", "master", r"^TIE"),
    ("hold buffers", "name", r"^hold\d+$"),
    ("port buffers", "name", r"^(input|output)\d+$|^port_buffer_\d+$"),
    ("placement and setup buffers", "name", r"^(rebuffer|split)\d+$"),
    ("slew, load and length buffers", "name", r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("logic rebuilt by repair", "name", r"^remap\d+$"),
    ("clock tree", "name",
     r"^clkbuf_|^clock_(root|half_|pair_|leaf_|tap_|delay_)|^ring_clk_delay_buffer_|^ring_delay"),
    ("scan lockup latches", "name", r"_lockup_"),
    ("scan enable and out buffers", "name", r"^scan_enable_|^scan_out_\d+_buffer$"),
]
SYNTHESIZED = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("logic from synthesis", r""),
]
UNCOUNTED = {"macros", "taps and end caps", "fill and decap"}
BUFFER_KINDS = {"hold buffers", "port buffers", "placement and setup buffers",
                "slew, load and length buffers"}
ORDER = ["hold buffers", "port buffers", "placement and setup buffers", "slew, load and length buffers",
         "logic rebuilt by repair", "clock tree", "scan lockup latches", "scan enable and out buffers",
         "flops", "clock gates", "tie cells", "logic from synthesis", "other",
         "macros", "taps and end caps", "fill and decap"]


class Stage:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = []
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if fields[0] == "@":
                    self.ports.append(fields[1:])
                    continue
                name, master, area = fields[:3]
                self.cells[name] = (master, float(area))
                self.pins[name] = [pin.split(":", 2) for pin in fields[3:]]


def list_stage(reader, database, listing, script):
    if not database.exists():
        sys.exit(f"cell_growth: missing stage {database}")
    status = database.stat()
    source = f"{database.resolve()} {status.st_size} {status.st_mtime_ns}\n"
    record = listing.with_suffix(".source")
    if listing.exists() and record.exists() and record.read_text() == source:
        return
    environment = {"CELL_GROWTH_DB": str(database), "CELL_GROWTH_LIST": str(listing)}
    result = subprocess.run(shlex.split(reader) + [str(script)], capture_output=True, text=True,
                            env={**os.environ, **environment})
    if result.returncode != 0 or not listing.exists():
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"cell_growth: could not list {database}")
    record.write_text(source)


def classify(stage, synthesized):
    kinds = {}
    for name, (master, _) in stage.cells.items():
        kind = None
        for label, field, pattern in KINDS:
            if re.search(pattern, master if field == "master" else name):
                kind = label
                break
        if kind is None and name in synthesized:
            kind = next(label for label, pattern in SYNTHESIZED if re.match(pattern, master))
        kinds[name] = kind or "other"
    return kinds


def buffer_roles(stage, kinds):
    """What each added buffer serves, from the driver at the root of its tree
    and the pins that it reaches through later buffers"""
    driver = {}
    loads = defaultdict(list)
    for name, pins in stage.pins.items():
        for direction, pin, net in pins:
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction, net in stage.ports:
        if direction == "INPUT":
            driver[net] = ("@", port)
        else:
            loads[net].append(("@", port))

    buffers = [name for name, kind in kinds.items() if kind in BUFFER_KINDS]
    outputs = {name: [net for direction, _, net in stage.pins[name] if direction == "OUTPUT"]
               for name in buffers}
    inputs = {name: [net for direction, _, net in stage.pins[name] if direction == "INPUT"]
              for name in buffers}

    # pins reached, in reverse order of the buffers along each tree
    ends = {}
    for first in buffers:
        stack = [first]
        while stack:
            name = stack[-1]
            if name in ends:
                stack.pop()
                continue
            later = [load for net in outputs[name] for load, _ in loads[net]
                     if load in outputs and load not in ends]
            if later:
                stack.extend(later)
                continue
            reached = set()
            for net in outputs[name]:
                for load, pin in loads[net]:
                    reached |= ends[load] if load in outputs else {(load, pin)}
            ends[name] = reached
            stack.pop()

    roles = {}
    for name in buffers:
        net = inputs[name][0] if inputs[name] else None
        seen = set()
        while net in driver and driver[net][0] in inputs and net not in seen:
            seen.add(net)
            net = (inputs[driver[net][0]] or [None])[0]
        source = driver.get(net, ("?", "?"))
        reached = ends[name]
        texts = [source[0], source[1]] + [text for end in reached for text in end]
        if any("express" in text for text in texts):
            roles[name] = "express links"
        elif reached and all(pin == "SI" for _, pin in reached):
            roles[name] = "scan inputs (SI)"
        elif source[0] == "@":
            roles[name] = "input ports"
        elif reached and all(load == "@" for load, _ in reached):
            roles[name] = "output ports"
        elif any(kinds.get(load) == "macros" for load, _ in reached):
            roles[name] = "tile pins"
        else:
            roles[name] = "data paths"
    return roles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reader", required=True, help="command that runs a Tcl script on a database")
    parser.add_argument("--other-limit", type=float, default=OTHER_LIMIT,
                        help="percent of a stage's cells that may stay unclassified")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    script = args.work / "list_cells.tcl"
    script.write_text(LISTING_TCL)
    stages = {}
    for stage in STAGES:
        listing = args.work / f"{args.level}.{stage}.txt"
        list_stage(args.reader, args.results / f"{stage}.odb", listing, script)
        stages[stage] = Stage(listing)

    synthesized = set(stages[STAGES[0]].cells)
    counts = {}
    areas = {}
    failed = False
    for stage in STAGES:
        kinds = classify(stages[stage], synthesized)
        counts[stage] = Counter(kinds.values())
        areas[stage] = Counter()
        for name, kind in kinds.items():
            areas[stage][kind] += stages[stage].cells[name][1]
        counted = sum(number for kind, number in counts[stage].items() if kind not in UNCOUNTED)
        share = 100.0 * counts[stage]["other"] / max(counted, 1)
        if share > args.other_limit:
            failed = True
            examples = [name for name, kind in kinds.items() if kind == "other"][:10]
            print(f"{stage}: {counts[stage]['other']} cells ({share:.1f}%) of no known kind, "
                  f"for example {' '.join(examples)}")

    # counts and area by kind
    width = max(len(kind) for kind in ORDER)
    print(f"{args.level}: cells by kind at each stage, and cell area in um2")
    print(f"{'kind':<{width}}" + "".join(f"{stage:>13}" for stage in STAGES) + f"{'area synth':>12}{'area final':>12}")
    for kind in ORDER:
        if kind == "macros":
            print(f"{'':<{width}}" + "-" * (13 * len(STAGES) + 24))
        if not any(counts[stage][kind] for stage in STAGES):
            continue
        print(f"{kind:<{width}}" + "".join(f"{counts[stage][kind]:>13,}" for stage in STAGES)
              + f"{areas[STAGES[0]][kind]:>12,.1f}{areas[STAGES[-1]][kind]:>12,.1f}")
    totals = [sum(n for kind, n in counts[stage].items() if kind not in UNCOUNTED) for stage in STAGES]
    area_totals = [sum(a for kind, a in areas[stage].items() if kind not in UNCOUNTED)
                   for stage in (STAGES[0], STAGES[-1])]
    print(f"{'placed cells':<{width}}" + "".join(f"{total:>13,}" for total in totals)
          + f"{area_totals[0]:>12,.1f}{area_totals[1]:>12,.1f}")

    # what the added buffers of the final layout serve
    final = stages[STAGES[-1]]
    kinds = classify(final, synthesized)
    served = defaultdict(Counter)
    for name, role in buffer_roles(final, kinds).items():
        served[kinds[name]][role] += 1
    print(f"\n{args.level}: added buffers of {STAGES[-1]} by what their tree serves")
    for kind in ORDER:
        if kind in served:
            parts = ", ".join(f"{role} {number:,}" for role, number in served[kind].most_common())
            print(f"{kind:<{width}}  {parts}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""DEF, LEF and netlist readers for the project's layout checks"""

import gzip
import re
from dataclasses import dataclass, field


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str = ""
    box: tuple = ()


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_wires: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)
    obstructions: set = field(default_factory=set)


def statements(lines):
    """Yields each DEF statement, up to its ';', as a list of tokens."""
    tokens = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def transform(box, x, y, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for px, py in corners:
        if orient == "N":
            turned.append((px, py))
        elif orient == "S":
            turned.append((-px, -py))
        elif orient == "E":
            turned.append((py, -px))
        elif orient == "W":
            turned.append((-py, px))
        elif orient == "FN":
            turned.append((-px, py))
        elif orient == "FS":
            turned.append((px, -py))
        elif orient == "FE":
            turned.append((py, px))
        elif orient == "FW":
            turned.append((-py, -px))
        else:
            raise ValueError(f"orientation {orient}")
    (ax, ay), (bx, by) = turned
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_def(path, nets=False, special=False):
    design = Design()
    section = ""
    with open_text(path) as handle:
        for tokens in statements(handle):
            if not tokens:
                continue
            head = tokens[0]
            if head == "END" and len(tokens) >= 2:
                section = ""
                tokens = tokens[2:]
                if not tokens:
                    continue
                head = tokens[0]
            if head in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if section == "PINS" and head == "-":
                read_pin(design, tokens)
            elif section == "COMPONENTS" and head == "-":
                read_component(design, tokens)
            elif section == "NETS" and head == "-":
                read_net(design, tokens, nets)
            elif section == "SPECIALNETS" and head == "-":
                if special:
                    read_special(design, tokens)
            elif head == "DESIGN":
                design.name = tokens[1]
            elif head == "UNITS":
                design.units = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = tuple(v / design.units for v in (min(xs), min(ys), max(xs), max(ys)))
            elif head == "ROW":
                read_row(design, tokens)
    return design


def read_row(design, tokens):
    u = design.units
    x, y = int(tokens[3]), int(tokens[4])
    count_x = int(tokens[7])
    count_y = int(tokens[9])
    step_x = int(tokens[11]) if len(tokens) > 11 else 0
    design.rows.append((tokens[2], x / u, y / u, count_x, count_y, step_x / u))


def read_pin(design, tokens):
    u = design.units
    name = unescape(tokens[1])
    pin = Pin(name=name, net="", direction="")
    box = None
    at = None
    orient = "N"
    i = 2
    while i < len(tokens):
        word = tokens[i]
        if word == "NET":
            pin.net = unescape(tokens[i + 1])
        elif word == "DIRECTION":
            pin.direction = tokens[i + 1]
        elif word == "LAYER" and box is None:
            pin.layer = tokens[i + 1]
            numbers = []
            j = i + 2
            while len(numbers) < 4 and j < len(tokens):
                if re.fullmatch(r"-?\d+", tokens[j]):
                    numbers.append(int(tokens[j]))
                j += 1
            box = tuple(numbers)
        elif word in ("PLACED", "FIXED", "COVER") and at is None:
            at = (int(tokens[i + 2]), int(tokens[i + 3]))
            orient = tokens[i + 5]
        i += 1
    if box and at:
        placed = transform(box, at[0], at[1], orient)
        pin.box = tuple(v / u for v in placed)
    design.pins[name] = pin


def read_component(design, tokens):
    u = design.units
    name = unescape(tokens[1])
    master = tokens[2]
    x = y = 0.0
    orient = "N"
    status = "UNPLACED"
    for i, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and i + 5 < len(tokens):
            status = word
            x, y = int(tokens[i + 2]) / u, int(tokens[i + 3]) / u
            orient = tokens[i + 5]
            break
    design.components[name] = Component(name, master, x, y, orient, status)


def read_net(design, tokens, keep):
    name = unescape(tokens[1])
    connections = []
    i = 2
    while i < len(tokens):
        word = tokens[i]
        if word == "(" and i + 3 < len(tokens) and tokens[i + 3] == ")":
            connections.append((unescape(tokens[i + 1]), unescape(tokens[i + 2])))
            i += 4
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(tokens):
            design.wire_layers.add(tokens[i + 1])
        i += 1
    if keep:
        design.nets[name] = connections


def read_special(design, tokens):
    """Keeps each special net's straight wires as (layer, width, x0, y0, x1, y1) in um."""
    u = design.units
    name = unescape(tokens[1])
    wires = design.special_wires.setdefault(name, [])
    i = 2
    while i < len(tokens):
        if tokens[i] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < len(tokens):
            layer = tokens[i + 1]
            if not re.fullmatch(r"\d+", tokens[i + 2]):
                i += 1
                continue
            width = int(tokens[i + 2])
            points = []
            j = i + 3
            while j < len(tokens) and tokens[j] not in ("NEW", "ROUTED"):
                if tokens[j] == "+":
                    if j + 1 < len(tokens) and tokens[j + 1] in ("SHAPE", "STYLE", "MASK"):
                        j += 3
                        continue
                    break
                if tokens[j] == "(":
                    px, py = tokens[j + 1], tokens[j + 2]
                    last = points[-1] if points else (0, 0)
                    px = last[0] if px == "*" else int(px)
                    py = last[1] if py == "*" else int(py)
                    points.append((px, py))
                    j += 4 if tokens[j + 3] == ")" else 5
                    continue
                j += 1
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                wires.append((layer, width / u, ax / u, ay / u, bx / u, by / u))
            i = j
            continue
        i += 1


def read_lefs(paths):
    """Macros with their size, class, pin directions, pin shapes as
    {pin: [(layer, x0, y0, x1, y1)]} and obstruction layers."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_obstruction = False
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ""
                    macro.shapes[pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "LAYER":
                    layer = words[1]
                    if in_obstruction:
                        macro.obstructions.add(layer)
                elif words[0] == "END" and len(words) == 1:
                    in_obstruction = False
                    layer = None
                elif words[0] == "RECT" and pin is not None:
                    macro.shapes[pin].append((layer, *(float(value) for value in words[-5:-1])))
    return macros


def netlist_cells(path):
    """Counts each cell of a flat structural Verilog netlist: {instance: cell}."""
    cells = {}
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    skip = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M):
        cell, instance = match.group(1), match.group(2)
        if cell in skip:
            continue
        cells[unescape(instance)] = cell
    return cells

#!/usr/bin/env python3
"""Spare cell islands of a level"""

import argparse
import collections
import gzip
import math
import re
import sys

# Island of the specification: function, cell, and the tie cell that holds its inputs
ISLAND = [
    ("tie_logic", "TIELOx1_ASAP7_75t_R", None),
    ("inv_small", "INVx1_ASAP7_75t_R", "tie_logic"),
    ("inv_large", "INVx4_ASAP7_75t_R", "tie_logic"),
    ("buf_small", "BUFx2_ASAP7_75t_R", "tie_logic"),
    ("buf_large", "BUFx4_ASAP7_75t_R", "tie_logic"),
    ("nand2", "NAND2x1_ASAP7_75t_R", "tie_logic"),
    ("nor2", "NOR2x1_ASAP7_75t_R", "tie_logic"),
    ("aoi22", "AOI22x1_ASAP7_75t_R", "tie_logic"),
    ("oai22", "OAI22x1_ASAP7_75t_R", "tie_logic"),
    ("xor2", "XOR2x1_ASAP7_75t_R", "tie_logic"),
    ("tie_register", "TIELOx1_ASAP7_75t_R", None),
    ("flop", "SDFHx1_ASAP7_75t_R", "tie_register"),
    ("clock_gate", "ICGx2_ASAP7_75t_R", "tie_register"),
]
FUNCTIONS = {function: (cell, tie) for function, cell, tie in ISLAND}
LEVELS = ("cnla_port", "cnla_top")
PLACE_COLUMNS = ["island", "instance", "cell", "x_um", "y_um", "orientation", "target_x_um", "target_y_um"]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


class Checks:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def verdict(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}: {text}", flush=True)
        if not ok:
            for line in list(details)[:8]:
                print(f"  {line}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def give_up(self, text):
        self.verdict(False, text)
        self.finish()

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)


def progress(text):
    print(f"spares: {text}", flush=True)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", encoding="utf-8", errors="replace")
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_text(path):
    with open_text(path) as stream:
        try:
            return stream.read()
        except (OSError, EOFError) as error:
            raise Unreadable(f"cannot read {path}: {error}")


def number(word, path, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}:{where}: {word!r} is not a number")


# LEF: the class and size of every macro, and the size of every site
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        skip_to = None
        with open_text(path) as stream:
            for line_number, raw in enumerate(stream, 1):
                words = raw.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if skip_to is not None:
                    if words[0] == "END" and words[1:2] == skip_to:
                        skip_to = None
                    continue
                if name is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        name, kind = words[1], "macro"
                        macros[name] = {"class": None, "size": None}
                    elif words[0] == "SITE" and len(words) == 2:
                        name, kind = words[1], "site"
                    elif words[0] == "PROPERTYDEFINITIONS":
                        skip_to = ["PROPERTYDEFINITIONS"]
                    elif words[0] == "UNITS":
                        skip_to = ["UNITS"]
                    continue
                if words[0] == "END" and words[1:2] == [name]:
                    if kind == "macro" and (macros[name]["class"] is None or macros[name]["size"] is None):
                        raise Unreadable(f"{path}:{line_number}: macro {name} lacks a CLASS or SIZE")
                    name = None
                elif words[0] == "PIN" and len(words) > 1:
                    skip_to = [words[1]]
                elif words[0] == "OBS":
                    skip_to = []
                elif words[0] == "CLASS" and kind == "macro":
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}:{line_number}: unread SIZE")
                    size = (number(words[1], path, line_number), number(words[3], path, line_number))
                    if kind == "macro":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
        if name is not None or skip_to is not None:
            raise Unreadable(f"{path} ends inside {name or skip_to}")
    return macros, sites


# Liberty: the direction of every pin of the given cells
LIBERTY_GROUP = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')


def read_liberty(paths, cells):
    directions = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        in_comment = False
        with open_text(path) as stream:
            for raw in stream:
                line = raw
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", " ", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True
                found = LIBERTY_GROUP.match(line)
                if found:
                    group, name = found.groups()
                    if group == "cell":
                        cell = name if name in cells else None
                        cell_depth = depth + 1
                        if cell is not None:
                            directions[cell] = {}
                    elif cell is not None:
                        pin = name
                        pin_depth = depth + 1
                elif pin is not None:
                    found = LIBERTY_DIRECTION.match(line)
                    if found:
                        directions[cell][pin] = found.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
        if depth != 0:
            raise Unreadable(f"{path}: unbalanced braces")
    return directions


# Place stage's spare list: one row a spare, in microns
def read_used_list(path):
    """Used spares: instance -> {pin: net}, an empty net for an open pin"""
    used = collections.defaultdict(dict)
    text = read_text(path)
    lines = [line for line in text.split("\n") if line.strip()]
    if not lines or lines[0].split("\t")[:4] != ["instance", "cell", "pin", "net"]:
        raise Unreadable(f"{path} does not begin with the columns instance, cell, pin, net")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {len(fields)} columns, 4 expected")
        used[fields[0]][fields[2]] = fields[3]
    if not used:
        raise Unreadable(f"{path} lists no spare")
    return used


def read_place_list(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != PLACE_COLUMNS:
        raise Unreadable(f"{path}: the header is not {' '.join(PLACE_COLUMNS)}")
    spares = {}
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(PLACE_COLUMNS):
            raise Unreadable(f"{path}:{line_number}: {len(fields)} fields, not {len(PLACE_COLUMNS)}")
        island, instance, cell, x, y, orientation, target_x, target_y = fields
        if not island.isdigit() or orientation not in ORIENTATIONS:
            raise Unreadable(f"{path}:{line_number}: unread island {island!r} or orientation {orientation!r}")
        if instance in spares:
            raise Unreadable(f"{path}:{line_number}: {instance} is listed twice")
        spares[instance] = {
            "island": int(island), "cell": cell, "x": number(x, path, line_number), "y": number(y, path, line_number),
            "orientation": orientation, "target": (number(target_x, path, line_number), number(target_y, path, line_number)),
        }
    if not spares:
        raise Unreadable(f"{path} lists no spare")
    return spares


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.regions = {}
        self.connections = None


def def_statement(words, path):
    # Fold a DEF statement into its name and its "+ KEY values" parts
    if words[0] != "-" or len(words) < 2:
        raise Unreadable(f"{path}: a statement starts with {' '.join(words[:3])}")
    parts = []
    head = []
    for word in words[2:]:
        if word == "+":
            parts.append([])
        elif word != ";":
            (parts[-1] if parts else head).append(word)
    return words[1], head, parts


def parse_component(words, path):
    name, head, parts = def_statement(words, path)
    if len(head) != 1:
        raise Unreadable(f"{path}: component {name} has no single cell")
    component = {"master": head[0], "status": "UNPLACED", "x": None, "y": None, "orientation": None}
    for part in parts:
        if part and part[0] in ("PLACED", "FIXED", "COVER"):
            if len(part) != 6 or part[1] != "(" or part[4] != ")" or part[5] not in ORIENTATIONS:
                raise Unreadable(f"{path}: component {name} has an unread place")
            component.update(status=part[0], x=int(part[2]), y=int(part[3]), orientation=part[5])
        elif part and part[0] == "UNPLACED":
            component["status"] = "UNPLACED"
    return name, component


def parse_net(words, path, connections):
    if words[0] != "-" or len(words) < 2:
        raise Unreadable(f"{path}: a net statement starts with {' '.join(words[:3])}")
    name = words[1]
    for position in range(2, len(words), 4):
        pair = words[position:position + 4]
        if len(pair) != 4 or pair[0] != "(" or pair[3] != ")":
            raise Unreadable(f"{path}: net {name} has an unread connection near {' '.join(pair)}")
        connections.connect("<port>" if pair[1] == "PIN" else pair[1], pair[2], name)


# DEF: rows, components, regions and, if asked, the nets' connections
def read_def(path, with_nets):
    layout = Layout()
    if with_nets:
        layout.connections = Connections()
    section = None
    skipping = False
    statement = []
    net_words = None
    in_net = False
    with open_text(path) as stream:
        for raw in stream:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    layout.die = values
                elif words[0] == "ROW":
                    if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                        raise Unreadable(f"{path}: unread row {words[1]}")
                    layout.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                        "columns": int(words[7]), "count": int(words[9]),
                                        "step": int(words[11]) if len(words) > 11 and words[10] == "STEP" else None})
                elif words[0] in ("COMPONENTS", "REGIONS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "GROUPS", "VIAS",
                                  "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                    section = words[0]
                    skipping = section not in ("COMPONENTS", "REGIONS") and not (section == "NETS" and with_nets)
                continue
            if words[:2] == ["END", section] and not statement and not in_net:
                section = None
                continue
            if skipping:
                continue
            if section == "NETS":
                # Keep the connections ahead of the first "+" and skip the routes
                if not in_net:
                    in_net = True
                    net_words = []
                if net_words is not None:
                    for word in words:
                        if word in ("+", ";"):
                            parse_net(net_words, path, layout.connections)
                            net_words = None
                            break
                        net_words.append(word)
                if words[-1] == ";":
                    in_net = False
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, component = parse_component(statement, path)
                layout.components[name] = component
            elif section == "REGIONS":
                name, head, _ = def_statement(statement, path)
                values = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                if not values or len(values) % 4:
                    raise Unreadable(f"{path}: region {name} has unread boxes")
                layout.regions[name] = [tuple(values[k:k + 4]) for k in range(0, len(values), 4)]
            statement = []
    if layout.units is None or layout.die is None or not layout.rows or not layout.components:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA, ROWs or COMPONENTS")
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    return layout


class Connections:
    def __init__(self):
        self.pins = collections.defaultdict(dict)
        self.members = collections.defaultdict(list)
        self.cells = {}

    def connect(self, instance, pin, net):
        self.pins[instance].setdefault(pin, []).append(net)
        self.members[net].append((instance, pin))


# Netlist: cells and pin connections of one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=]|\S")


class NetlistParser:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unreadable(f"{self.path}: expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def integer(self):
        token = self.take()
        if not token.isdigit():
            raise Unreadable(f"{self.path}: expected a number at token {self.position}, found {token!r}")
        return int(token)

    def bits(self, name, select):
        if select is None and name in self.ranges:
            select = self.ranges[name]
        if select is None:
            return [name]
        if isinstance(select, int):
            return [f"{name}[{select}]"]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            found = []
            while True:
                found += self.expression()
                if self.take() == "}":
                    return found
        if token == ")":
            return []
        if "'" in token or token.isdigit():
            self.take()
            return ["<constant>"]
        name = self.take()
        if not (name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", name)):
            raise Unreadable(f"{self.path}: unread net {name!r} at token {self.position}")
        select = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                select = (high, self.integer())
            else:
                select = high
            self.take("]")
        return self.bits(name, select)

    def module(self, wanted):
        connections = Connections()
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.take()
            if name != wanted:
                while self.take() != "endmodule":
                    pass
                continue
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    return connections
                if token in ("input", "output", "inout", "wire"):
                    select = None
                    if self.peek() == "[":
                        self.take("[")
                        high = self.integer()
                        self.take(":")
                        select = (high, self.integer())
                        self.take("]")
                    while True:
                        net = self.take()
                        if select is not None:
                            self.ranges[net] = select
                        if token != "wire":
                            for bit in self.bits(net, None):
                                connections.connect("<port>", net, bit)
                        if self.take() == ";":
                            break
                elif token == "assign":
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    self.take(";")
                    for bit in target + source:
                        connections.connect("<assign>", "", bit)
                else:
                    self.instance(token, connections)
        raise Unreadable(f"{self.path} has no module {wanted}")

    def instance(self, cell, connections):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.take()
        self.take("(")
        connections.cells[name] = cell
        connections.pins.setdefault(name, {})
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                raise Unreadable(f"{self.path}: {name} is connected by position, which this check does not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            for bit in self.expression():
                if bit != "<constant>":
                    connections.connect(name, pin, bit)
                else:
                    connections.pins[name].setdefault(pin, []).append(bit)
            self.take(")")
        self.take(")")
        self.take(";")


def oriented_size(size, orientation):
    width, height = size
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def farthest_on_line(y, segments, centres):
    # Each island adds (x - a)^2 + (y - b)^2 along the line, x^2 plus a line in x.
    # The lower envelope of those lines holds the nearest island, and the
    # distance peaks at a segment's end or where the nearest island changes.
    lines = sorted(((-2.0 * a, a * a + (y - b) ** 2) for a, b in centres), key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, intercept in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (slope_1, intercept_1), (slope_2, intercept_2) = hull[-2], hull[-1]
            if (intercept - intercept_1) * (slope_1 - slope_2) <= (intercept_2 - intercept_1) * (slope_1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, intercept))
    changes = [(hull[k + 1][1] - hull[k][1]) / (hull[k][0] - hull[k + 1][0]) for k in range(len(hull) - 1)]
    worst = (-1.0, 0.0, 0)
    for left, right in segments:
        for x in [left, right] + [x for x in changes if left < x < right]:
            distances = [math.hypot(x - a, y - b) for a, b in centres]
            nearest = min(range(len(centres)), key=distances.__getitem__)
            if distances[nearest] > worst[0]:
                worst = (distances[nearest], x, nearest)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS, help="design name of the level, which sets its keep-outs")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", help="the level's final netlist; without it the DEF's nets are read")
    parser.add_argument("--spares", required=True, help="the place stage's spare list")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes and classes of the cells and macros")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty with the pin directions of the spare cells")
    parser.add_argument("--islands", required=True, type=int, help="number of islands expected")
    parser.add_argument("--bound", required=True, type=float, help="farthest a row point may lie from an island's centre, in um")
    parser.add_argument("--mac-strip", type=float, help="depth of the partition's MAC strip below the core's top edge, in um")
    parser.add_argument("--halo", type=float, help="halo of the top's SRAMs and partitions, in um")
    parser.add_argument("--partition", default="cnla_port", help="cell of the top's partitions")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--used", help="spares that an ECO took, with the net of each pin; the others stay tied")
    arguments = parser.parse_args()
    level = arguments.level
    if (arguments.mac_strip if level == "cnla_port" else arguments.halo) is None:
        parser.error(f"{level} needs {'--mac-strip' if level == 'cnla_port' else '--halo'}")
    checks = Checks("spares")
    spare_name = re.compile(rf"^{re.escape(arguments.prefix)}(\d+)_(\w+)$")

    # Read the inputs
    try:
        if not arguments.lef or not arguments.liberty:
            raise Unreadable("no LEF or no Liberty file given")
        progress(f"{level}: reading {len(arguments.lef)} LEF files and {len(arguments.liberty)} Liberty files")
        macros, sites = read_lef(arguments.lef)
        spare_cells = sorted({cell for cell, _ in FUNCTIONS.values()})
        directions = read_liberty(arguments.liberty, set(spare_cells))
        lacking = [cell for cell in spare_cells if cell not in macros or not directions.get(cell)]
        if lacking:
            raise Unreadable(f"no LEF macro or Liberty pins for {', '.join(lacking)}")
        place = read_place_list(arguments.spares)
        progress(f"{arguments.spares}: {len(place)} spares")
        used = read_used_list(arguments.used) if arguments.used else {}
        if arguments.used:
            progress(f"{arguments.used}: {len(used)} spares used")
        layout = read_def(arguments.def_file, with_nets=arguments.netlist is None)
        progress(f"{arguments.def_file}: {layout.design}, {len(layout.components)} components, {len(layout.rows)} rows, "
                 f"{len(layout.regions)} regions")
        if arguments.netlist:
            connections = NetlistParser(arguments.netlist).module(level)
            progress(f"{arguments.netlist}: {len(connections.cells)} cells of {level}")
        else:
            connections = layout.connections
            progress(f"no netlist given, connections read from the nets of {arguments.def_file}")
    except Unreadable as error:
        checks.give_up(str(error))
    if layout.design != level:
        checks.give_up(f"{arguments.def_file} holds {layout.design}, not {level}")
    unknown = sorted({component["master"] for component in layout.components.values()} - set(macros))
    if unknown:
        checks.give_up(f"no LEF macro for {len(unknown)} cells of the DEF: {', '.join(unknown[:4])}")
    units = layout.units

    def cell_box(component):
        width, height = oriented_size(macros[component["master"]]["size"], component["orientation"])
        return (component["x"] / units, component["y"] / units, component["x"] / units + width, component["y"] / units + height)

    # Islands of the place list against the specification's island
    listed = collections.defaultdict(dict)
    misnamed = []
    for name, spare in place.items():
        found = spare_name.match(name)
        if not found or int(found.group(1)) != spare["island"] or found.group(2) not in FUNCTIONS:
            misnamed.append(f"{name} in island {spare['island']}")
            continue
        listed[spare["island"]][found.group(2)] = spare
    islands = sorted(listed)
    unlike = []
    for island, cells in sorted(listed.items()):
        lacking = sorted(set(FUNCTIONS) - set(cells))
        other = sorted(function for function in cells if cells[function]["cell"] != FUNCTIONS[function][0])
        if lacking or other:
            unlike.append(f"island {island}: lacks {', '.join(lacking) or 'nothing'}, "
                          f"another cell for {', '.join(other) or 'nothing'}")
    numbered = islands == list(range(len(islands)))
    checks.verdict(not misnamed and not unlike and numbered and len(islands) == arguments.islands,
                   f"the place list holds {len(islands)} islands numbered from 0, {arguments.islands} expected, "
                   f"{len(islands) - len(unlike)} of them with the specification's {len(ISLAND)} cells",
                   misnamed[:4] + unlike[:4] + ([] if numbered else [f"islands {islands[:6]}"]))

    # Islands of the DEF against the place list
    in_def = {name: component for name, component in layout.components.items() if name.startswith(arguments.prefix)}
    missing = []
    incomplete = []
    for island in islands:
        names = [f"{arguments.prefix}{island}_{function}" for function in listed[island]]
        absent = [name for name in names if name not in in_def]
        changed = [f"{name} is {in_def[name]['master']}" for name in names
                   if name in in_def and in_def[name]["master"] != place[name]["cell"]]
        if len(absent) == len(names):
            missing.append(f"island {island}: none of its {len(names)} cells")
        elif absent or changed:
            incomplete.append(f"island {island}: {len(absent)} cells missing {', '.join(absent[:2])} {', '.join(changed[:2])}")
    extra = sorted(name for name in in_def if name not in place)
    complete = len(islands) - len(missing) - len(incomplete)
    checks.verdict(not missing and not incomplete and not extra,
                   f"the DEF holds {complete} of {len(islands)} islands complete, {len(missing)} missing, "
                   f"{len(incomplete)} incomplete, {len(extra)} spare cells not in the place list",
                   missing[:4] + incomplete[:4] + [f"not listed: {name}" for name in extra[:4]])

    # Spares of the netlist against the place list
    if arguments.netlist:
        absent = [name for name in sorted(place) if name not in connections.cells]
        changed = [f"{name} is {connections.cells[name]}" for name in sorted(place)
                   if name in connections.cells and connections.cells[name] != place[name]["cell"]]
        extra = sorted(name for name in connections.cells if name.startswith(arguments.prefix) and name not in place)
        checks.verdict(not absent and not changed and not extra,
                       f"the netlist holds {len(place) - len(absent) - len(changed)} of {len(place)} spares as listed, "
                       f"{len(absent)} missing, {len(changed)} of another cell, {len(extra)} not in the place list",
                       [f"missing: {name}" for name in absent[:4]] + changed[:4] + [f"not listed: {name}" for name in extra[:4]])

    # Sites of the place stage
    moved = []
    unfixed = []
    for name, spare in sorted(place.items()):
        component = in_def.get(name)
        if component is None:
            continue
        if component["status"] != "FIXED":
            unfixed.append(f"{name} is {component['status']}")
        if component["x"] is None or (component["x"], component["y"], component["orientation"]) != \
                (round(spare["x"] * units), round(spare["y"] * units), spare["orientation"]):
            where = "no place" if component["x"] is None else \
                f"({component['x'] / units:.3f}, {component['y'] / units:.3f}) {component['orientation']}"
            moved.append(f"{name} at {where}, placed at ({spare['x']:.3f}, {spare['y']:.3f}) {spare['orientation']}")
    placed = sum(1 for name in place if name in in_def)
    checks.verdict(placed > 0 and not moved and not unfixed,
                   f"every spare is FIXED on its place-stage site: {len(moved)} of {placed} moved or turned, "
                   f"{len(unfixed)} not FIXED",
                   moved[:4] + unfixed[:4])

    # Inputs tied to the island's own tie cell, outputs open
    # A spare that is missing altogether was counted above and is left out here.
    present = set(connections.cells) if arguments.netlist else set(in_def)
    untied = []
    loaded = []
    stray = []
    inputs = 0
    outputs = 0
    tie_nets = 0
    for island in islands:
        ties = {}
        for function, (cell, tie) in FUNCTIONS.items():
            if tie is not None:
                continue
            name = f"{arguments.prefix}{island}_{function}"
            nets = [net for pin, direction in directions[cell].items() if direction == "output"
                    for net in connections.pins.get(name, {}).get(pin, []) if net != "<constant>"]
            ties[function] = nets[0] if len(nets) == 1 else None
        expected = collections.defaultdict(set)
        for function, (cell, tie) in FUNCTIONS.items():
            name = f"{arguments.prefix}{island}_{function}"
            if name not in present:
                continue
            pins = connections.pins.get(name, {})
            if name in used:
                # A used input left on its tie net stays expected there
                for pin, net in used[name].items():
                    if ties.get(tie) is not None and net == ties[tie]:
                        expected[tie].add((name, pin))
                continue
            for pin, direction in sorted(directions[cell].items()):
                nets = pins.get(pin, [])
                if direction == "input" and tie is not None:
                    inputs += 1
                    expected[tie].add((name, pin))
                    if ties[tie] is None or nets != [ties[tie]]:
                        untied.append(f"{name}/{pin} on {', '.join(nets) or 'nothing'}, "
                                      f"not on the net of {arguments.prefix}{island}_{tie}")
                elif direction == "output" and tie is not None:
                    outputs += 1
                    others = [f"{member[0]}/{member[1]}" for net in nets if net != "<constant>"
                              for member in connections.members.get(net, []) if member != (name, pin)]
                    if others or "<constant>" in nets:
                        loaded.append(f"{name}/{pin} on {', '.join(nets)} with {', '.join(others[:3]) or 'a constant'}")
        for tie, net in ties.items():
            if net is None:
                continue
            tie_nets += 1
            tie_name = f"{arguments.prefix}{island}_{tie}"
            others = [f"{member[0]}/{member[1]}" for member in connections.members.get(net, [])
                      if member[0] != tie_name and member not in expected[tie]]
            if others:
                stray.append(f"{net} also reaches {', '.join(others[:3])}")
    checks.verdict(inputs > 0 and not untied, f"every input of the spare gates, flops and clock gates is tied to its island's tie cell: "
                   f"{len(untied)} of {inputs} inputs not", untied)
    checks.verdict(tie_nets > 0 and not stray, f"each of the {tie_nets} tie nets reaches only its own island's spare inputs: {len(stray)} reach more", stray)
    checks.verdict(outputs > 0 and not loaded, f"no spare output drives a net: {len(loaded)} of {outputs} outputs connected", loaded)

    # Used spares connected as the ECO lists them
    if arguments.used:
        unlisted = sorted(name for name in used if name not in place)
        wrong = []
        pins_checked = 0
        for name, listed_pins in sorted(used.items()):
            if name not in place:
                continue
            cell = place[name]["cell"]
            pins = connections.pins.get(name, {})
            for pin in sorted(directions[cell]):
                pins_checked += 1
                nets = [net for net in pins.get(pin, []) if net != "<constant>"]
                want = listed_pins.get(pin)
                if want is None:
                    wrong.append(f"{name}/{pin} is not in the used list")
                elif nets != ([want] if want else []):
                    wrong.append(f"{name}/{pin} on {', '.join(nets) or 'nothing'}, listed on {want or 'nothing'}")
        checks.verdict(pins_checked > 0 and not wrong and not unlisted,
                       f"each of the {len(used)} used spares is connected as the used list says: "
                       f"{len(wrong)} of {pins_checked} pins not, {len(unlisted)} listed spares not in the place list",
                       wrong + [f"not a spare: {name}" for name in unlisted[:4]])

    # Island boxes from the cells of the DEF
    boxes = {}
    for name, component in in_def.items():
        found = spare_name.match(name)
        if not found or component["x"] is None:
            continue
        box = cell_box(component)
        island = int(found.group(1))
        old = boxes.get(island, box)
        boxes[island] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not boxes:
        checks.give_up("the DEF holds no placed spare, so no island can be measured")

    # Area and keep-outs of the level
    row_boxes = []
    for row in layout.rows:
        site = sites.get(row["site"])
        if site is None:
            checks.give_up(f"no LEF site {row['site']} for row at y {row['y'] / units:.3f} um")
        step = (row["step"] or round(site[0] * units)) / units
        row_boxes.append((row["x"] / units, row["y"] / units, row["x"] / units + row["columns"] * step,
                          row["y"] / units + row["count"] * site[1]))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    keepouts = []
    if level == "cnla_port":
        area = core
        keepouts.append(("MAC strip", (core[0], core[3] - arguments.mac_strip, core[2], core[3])))
        area_text = f"the core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um"
        keepout_text = f"the MAC strip of {arguments.mac_strip} um below the core's top edge at {core[3]:.3f} um"
    else:
        middle = (layout.die[1] + layout.die[3]) / 2 / units
        south = []
        north = []
        for name, component in sorted(layout.components.items()):
            if component["master"] == arguments.partition and component["x"] is not None:
                box = cell_box(component)
                (south if box[3] < middle else north).append((name, box))
        if not south or not north:
            checks.give_up(f"the DEF places no {arguments.partition} on both sides of the middle")
        bottom = max(box[3] for _, box in south)
        top = min(box[1] for _, box in north)
        area = (core[0], bottom, core[2], top)
        progress(f"spine from y {bottom:.3f} um (top edge of {', '.join(name for name, _ in south)}) to y {top:.3f} um "
                 f"(bottom edge of {', '.join(name for name, _ in north)})")
        for name, boxes_of_region in sorted(layout.regions.items()):
            for box in boxes_of_region:
                keepouts.append((f"region {name}", tuple(value / units for value in box)))
        blocks = 0
        for name, component in sorted(layout.components.items()):
            if macros[component["master"]]["class"] == "BLOCK" and component["x"] is not None:
                keepouts.append((f"halo of {name}", grow(cell_box(component), arguments.halo)))
                blocks += 1
        area_text = f"the spine ({area[0]:.3f}, {area[1]:.3f}) to ({area[2]:.3f}, {area[3]:.3f}) um"
        keepout_text = f"the {len(layout.regions)} regions and {arguments.halo} um of the {blocks} SRAMs and partitions"

    # Islands inside the area and clear of every keep-out
    placed_badly = []
    for island, box in sorted(boxes.items()):
        where = f"island {island} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um"
        if box[0] < area[0] or box[1] < area[1] or box[2] > area[2] or box[3] > area[3]:
            placed_badly.append((island, f"{where} leaves the area"))
        for what, keepout in keepouts:
            if overlap(box, keepout):
                placed_badly.append((island, f"{where} lies in the {what}"))
    checks.verdict(not placed_badly, f"every island lies in {area_text}, clear of {keepout_text}: "
                   f"{len({island for island, _ in placed_badly})} of {len(boxes)} islands not",
                   [text for _, text in placed_badly])

    # Farthest row point from every island's centre
    # Each row is measured on its bottom, middle and top lines, so that a
    # point between them can lie at most a quarter row farther.
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    numbers = list(boxes)
    lines = collections.defaultdict(list)
    measured_rows = 0
    for box in row_boxes:
        if box[1] < area[1] - 1e-6 or box[3] > area[3] + 1e-6:
            continue
        measured_rows += 1
        for y in (box[1], (box[1] + box[3]) / 2, box[3]):
            lines[round(y, 4)].append((box[0], box[2]))
    worst = (-1.0, 0.0, 0.0, 0)
    for y, segments in lines.items():
        distance, x, nearest = farthest_on_line(y, segments, centres)
        if distance > worst[0]:
            worst = (distance, x, y, numbers[nearest])
    distance, x, y, island = worst
    checks.verdict(measured_rows > 0 and distance <= arguments.bound,
                   f"the farthest row point lies {distance:.2f} um from the centre of the nearest island "
                   f"(island {island}), at ({x:.3f}, {y:.3f}) um; bound {arguments.bound:g} um over {measured_rows} rows "
                   f"in {'the core' if level == 'cnla_port' else 'the spine'}")

    # Counts and the spare share of the placed cells
    def kind(name, component):
        if component["master"].startswith("FILLER"):
            return "filler"
        if name.startswith("decap_"):
            return "decap"
        if name.startswith(("TAP", "PHY")):
            return "tap"
        if macros[component["master"]]["class"] == "BLOCK":
            return "macro"
        return "placed"

    kinds = collections.Counter(kind(name, component) for name, component in layout.components.items())
    progress(f"{len(boxes)} islands and {len(in_def)} spare cells in the DEF, {len(place)} in the place list")
    progress(f"{len(in_def)} of {kinds['placed']} placed cells are spares ({100.0 * len(in_def) / max(kinds['placed'], 1):.2f}%), "
             f"counting every component but {kinds['filler']} fillers (FILLER*), {kinds['decap']} decaps (decap_*), "
             f"{kinds['tap']} taps (TAP*, PHY*) and {kinds['macro']} macros (LEF class BLOCK)")
    checks.finish()


if __name__ == "__main__":
    main()

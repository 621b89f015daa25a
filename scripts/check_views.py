#!/usr/bin/env python3
"""Hand-off views held to each other"""

import argparse
import collections
import hashlib
import os
import re
import sys
import tomllib

import klayout.db as kdb

import liberty_values


class Checks:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def verdict(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            for line in list(details)[:8]:
                print(f"  {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def give_up(self, text):
        self.verdict(False, text)
        self.finish()

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# LEF abstract: size and pins, each pin a direction, a use and its shapes in microns
def read_lef(path, macro_name):
    lines = read_text(path).splitlines()
    size = None
    pins = {}
    found = False
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            found = words[1] == macro_name
            continue
        if not found:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro_name:
            found = False
            continue
        if words[0] == "OBS":
            in_obs = True
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise Unreadable(f"{path}:{number}: the macro's origin is not 0 0")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].upper()
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f"{path}:{number}: unread RECT")
            x1, y1, x2, y2 = (float(value) for value in values)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: pin shape {words[0]} is not read by this check")
    if size is None:
        raise Unreadable(f"{path} has no macro {macro_name} with a SIZE")
    return size, pins


# DEF orientations as maps of a pin shape's corner about the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# Routed DEF: die box and pins, read up to the end of the PINS section
def read_def(path):
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        for raw in stream:
            words = raw.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name, pin = parse_def_pin(statement, path)
            pins[name] = pin
            statement = []
    if units is None or die is None or not in_pins:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins.values():
        pin["shapes"] = [(layer, x1 * scale, y1 * scale, x2 * scale, y2 * scale) for layer, x1, y1, x2, y2 in pin["shapes"]]
    return die, pins


def parse_def_pin(words, path):
    if words[0] != "-":
        raise Unreadable(f"{path}: a pin statement starts with {words[0]}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    places = [None]
    position = 2
    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1] == "PORT":
            if ports[-1] or places[-1] is not None:
                ports.append([])
                places.append(None)
            position += 2
        elif word == "+" and words[position + 1] == "DIRECTION":
            pin["direction"] = words[position + 2].lower()
            position += 3
        elif word == "+" and words[position + 1] == "USE":
            pin["use"] = words[position + 2].upper()
            position += 3
        elif word == "+" and words[position + 1] == "LAYER":
            layer = words[position + 2]
            position += 3
            while words[position] != "(":
                position += 2
            x1, y1 = float(words[position + 1]), float(words[position + 2])
            x2, y2 = float(words[position + 5]), float(words[position + 6])
            ports[-1].append((layer, x1, y1, x2, y2))
            position += 8
        elif word == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[position + 3]), float(words[position + 4])
            places[-1] = (x, y, words[position + 6])
            position += 7
        elif word == "+" and words[position + 1] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}: pin {name} has a {words[position + 1]} shape, which this check does not read")
        else:
            position += 1
    for shapes, place in zip(ports, places):
        if shapes and place is None:
            raise Unreadable(f"{path}: pin {name} has shapes without a place")
        for layer, x1, y1, x2, y2 in shapes:
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, pin


# Layer names of the kit's KLayout technology, each to its GDS layer number
def read_layer_map(path):
    text = read_text(path)
    numbers = {}
    for found in re.findall(r"layer_map\((.*?)\)</layer-map>", text, re.S):
        for entry in re.findall(r"'([^']+)'", found):
            name, _, place = entry.partition(":")
            layer, _, datatype = place.strip().partition("/")
            numbers[name.strip()] = (int(layer), int(datatype))
    if not numbers:
        raise Unreadable(f"{path} has no layer map")
    return numbers


# GDS pins of one cell: pin boxes and labels on each metal's pin and label datatypes
def read_gds_pins(layout, cell, layer_map, metals):
    boxes = []
    labels = []
    unit = layout.dbu
    for metal in metals:
        for suffix, store in ((".PIN", boxes), (".LABEL", labels)):
            if metal + suffix not in layer_map:
                continue
            number, datatype = layer_map[metal + suffix]
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    if suffix == ".LABEL":
                        text = shape.text
                        labels.append((metal, text.string, text.x * unit, text.y * unit))
                    continue
                if suffix != ".PIN":
                    continue
                polygon = shape.polygon
                box = polygon.bbox()
                if polygon.area() != box.area():
                    raise Unreadable(f"GDS cell {cell.name} has a pin shape on {metal} that is not a rectangle")
                boxes.append((metal, box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
    return boxes, labels


# Shapes compared on the GDS grid of a quarter nanometre
def rounded(shape):
    layer, *values = shape
    return (layer, *(round(value * 4000) for value in values))


def shown(shape):
    layer, *values = shape
    return f"{layer} ({values[0] / 4000:.4f} {values[1] / 4000:.4f}) ({values[2] / 4000:.4f} {values[3] / 4000:.4f})"


def compare_shapes(checks, text, pins_a, pins_b, name_a, name_b):
    missing = []
    for name in sorted(pins_a):
        a = collections.Counter(rounded(shape) for shape in pins_a[name]["shapes"])
        b = collections.Counter(rounded(shape) for shape in pins_b.get(name, {"shapes": []})["shapes"])
        if a != b:
            only_a = ", ".join(shown(shape) for shape in sorted((a - b).elements())[:2])
            only_b = ", ".join(shown(shape) for shape in sorted((b - a).elements())[:2])
            missing.append(f"{name}: {name_a} {only_a or 'none'} against {name_b} {only_b or 'none'}")
    checks.verdict(not missing, f"{text}: {len(missing)} of {len(pins_a)} pins differ in layer or place", missing)


def check_layout(checks, layout, level, lef_size, lef_pins, layer_map, kind="level"):
    cell = layout.cell(level)
    if cell is None:
        checks.give_up(f"the {kind} GDS has no cell {level}")
    if kind == "level":
        tops = [top.name for top in layout.top_cells()]
        checks.verdict(tops == [level], f"GDS top cell is {level}", [f"top cells: {tops}"])
    metals = sorted({shape[0] for pin in lef_pins.values() for shape in pin["shapes"]})
    die_layer = layer_map.get("DIEAREA")
    boundary = layout.find_layer(*die_layer) if die_layer else None
    if boundary is None or cell.shapes(boundary).is_empty():
        box = cell.bbox()
        boundary_text = "bounding box"
    else:
        box = cell.bbox_per_layer(boundary)
        boundary_text = "die area"
    unit = layout.dbu
    gds_size = (box.width() * unit, box.height() * unit)
    checks.verdict(all(abs(a - b) < 1e-4 for a, b in zip(lef_size, gds_size)) and box.left == 0 and box.bottom == 0,
                   f"{kind} GDS {level}: {boundary_text} {gds_size[0]:.3f} x {gds_size[1]:.3f} um at the origin, "
                   f"LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um")

    try:
        boxes, labels = read_gds_pins(layout, cell, layer_map, metals)
    except Unreadable as error:
        checks.give_up(str(error))

    # Each LEF pin shape is a GDS pin shape on the same layer, and no GDS pin shape is left over
    lef_shapes = collections.Counter(rounded(shape) for pin in lef_pins.values() for shape in pin["shapes"])
    gds_shapes = collections.Counter(rounded(shape) for shape in boxes)
    lacking = sorted((lef_shapes - gds_shapes).elements())
    extra = sorted((gds_shapes - lef_shapes).elements())
    checks.verdict(not lacking and not extra,
                   f"{kind} GDS {level}: {sum(gds_shapes.values())} pin shapes on {', '.join(metals)} against "
                   f"{sum(lef_shapes.values())} in the LEF, {len(lacking)} missing and {len(extra)} extra",
                   [f"missing {shown(shape)}" for shape in lacking[:4]] + [f"extra {shown(shape)}" for shape in extra[:4]])

    # Each LEF pin has a label of its name inside one of its shapes, and each label names a pin there
    unlabelled = []
    for name, pin in sorted(lef_pins.items()):
        inside = [label for label in labels if label[1] == name and any(
            shape[0] == label[0] and shape[1] - 1e-4 <= label[2] <= shape[3] + 1e-4 and shape[2] - 1e-4 <= label[3] <= shape[4] + 1e-4
            for shape in pin["shapes"])]
        if not inside:
            unlabelled.append(name)
    stray = [f"{text} on {metal} at ({x:.3f}, {y:.3f})" for metal, text, x, y in labels
             if text not in lef_pins or not any(
                 shape[0] == metal and shape[1] - 1e-4 <= x <= shape[3] + 1e-4 and shape[2] - 1e-4 <= y <= shape[4] + 1e-4
                 for shape in lef_pins[text]["shapes"])]
    checks.verdict(not unlabelled and not stray,
                   f"{kind} GDS {level}: {len(labels)} labels, {len(unlabelled)} LEF pins without a label on their shapes, "
                   f"{len(stray)} labels off their pin", [f"no label: {name}" for name in unlabelled[:4]] + stray[:4])


# Netlist ports of one module with their directions, buses as single bits
def read_netlist_ports(path, module):
    text = read_text(path)
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {module}")
    header_end = text.index(";", start.end())
    names = [name.strip() for name in text[start.end():header_end].rstrip(") \n").split(",")]
    body = text[header_end + 1:]
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+|\\\S+)\s*;", body, re.M):
        direction, _, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        for bit in range(high, low + step, step):
            ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    unknown = [name for name in names if name not in declared]
    if unknown:
        raise Unreadable(f"{path}: ports without a direction: {unknown[:4]}")
    return ports


# Liberty: the groups of one cell, read as a tree
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};,:"]+|[(){};,:]')


def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[token] = " ".join(value).strip('"')
            continue
        if following == "(":
            close = position + 2
            while close < count and tokens[close] != ")":
                close += 1
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise Unreadable(f"{path}: unread token {token!r} at {position}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    return root


def liberty_cell(path, cell_name):
    root = parse_liberty(path)
    for library in root.groups:
        for group in library.groups:
            if group.kind == "cell" and group.arguments and group.arguments[0] == cell_name:
                return group
    raise Unreadable(f"{path} has no cell {cell_name}")


def liberty_pins(cell):
    pins = {}
    arcs = collections.Counter()
    power = set()

    def add_pin(pin, direction):
        for name in pin.arguments:
            pins[name] = pin.attributes.get("direction", direction)
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                arcs[(name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                      timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""),
                      timing.attributes.get("sdf_cond", ""))] += 1

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    add_pin(member, group.attributes.get("direction"))
        elif group.kind == "pg_pin":
            power.update(group.arguments)
    return pins, arcs, power


# Sourced files of a constraint file, each resolved from the line that sources it
SOURCE_LINE = re.compile(r"^\s*source\s+(.+?)\s*$")


def sourced_files(path):
    found = []
    here = os.path.dirname(path)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = SOURCE_LINE.match(line)
        if not match:
            continue
        argument = match.group(1)
        joined = re.fullmatch(r"\[file join (?:\$here|\[file dirname \[info script\]\]) ([\w.\-]+)\]", argument)
        if joined:
            found.append(os.path.join(here, joined.group(1)))
        elif re.fullmatch(r"/[\w./\-]+", argument):
            found.append(argument)
        else:
            raise Unreadable(f"{path}:{number}: cannot resolve the sourced file of: {line.strip()}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--handoff", required=True, help="hand-off folder that holds the level's folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--partition", help="design name of a partition whose layout the level's GDS holds")
    parser.add_argument("--fresh", required=True, help="folder of the level's Liberty views written afresh from the final database")
    arguments = parser.parse_args()
    level = arguments.level
    folder = os.path.join(arguments.handoff, level)
    checks = Checks(f"check_views: {level}")
    print(f"check_views: {level} in {folder}, against {arguments.def_file} and {arguments.config}")

    # Files of the level
    corners = ("SS", "TT", "FF")
    modes = ("func", "scan")
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}.clock_latency.txt",
                f"{level}.scan_chains.txt", f"{level}.spares.tsv"] + [f"{level}_{corner}.lib" for corner in corners] + \
        [f"{level}.{mode}.written.sdc" for mode in modes]
    absent = [name for name in expected if not os.path.isfile(os.path.join(folder, name))]
    checks.verdict(not absent, f"{len(expected) - len(absent)} of {len(expected)} view files present", absent)
    if absent:
        checks.finish()

    # Clock latencies at every corner in both modes
    try:
        rows = [line.split() for line in read_text(os.path.join(folder, f"{level}.clock_latency.txt")).splitlines()
                if line and not line.startswith("#")]
    except Unreadable as error:
        checks.give_up(str(error))
    covered = {(row[1], row[2]) for row in rows if len(row) >= 8}
    lacking = [f"{corner} {mode}" for corner in corners for mode in modes if (corner, mode) not in covered]
    checks.verdict(not lacking, f"clock latencies given at {len(covered)} corners and modes", lacking)

    # Checksums of the hand-off folder
    sums_path = os.path.join(arguments.handoff, "SHA256SUMS")
    try:
        listed = {}
        for line in read_text(sums_path).splitlines():
            digest, _, name = line.partition("  ")
            listed[os.path.normpath(name)] = digest
        files = sorted(os.path.relpath(os.path.join(root, name), arguments.handoff)
                       for root, _, names in os.walk(folder) for name in names)
        unlisted = [name for name in files if name not in listed]
        wrong = [name for name in files if name in listed and sha256(os.path.join(arguments.handoff, name)) != listed[name]]
        checks.verdict(not unlisted and not wrong, f"SHA256SUMS: {len(files)} files of {level}, {len(unlisted)} unlisted, "
                       f"{len(wrong)} with another checksum", unlisted[:4] + wrong[:4])
    except Unreadable as error:
        checks.verdict(False, str(error))

    try:
        layer_map = read_layer_map(arguments.layer_map)
        lef_size, lef_pins = read_lef(os.path.join(folder, f"{level}.lef"), level)
        die, def_pins = read_def(arguments.def_file)
        ports = read_netlist_ports(os.path.join(folder, f"{level}.v"), level)
    except Unreadable as error:
        checks.give_up(str(error))
    print(f"check_views: LEF {len(lef_pins)} pins, DEF {len(def_pins)} pins, netlist {len(ports)} port bits")

    # LEF against the routed DEF
    def_size = (die[2] - die[0], die[3] - die[1])
    checks.verdict(die[0] == 0 and die[1] == 0 and all(abs(a - b) < 1e-4 for a, b in zip(lef_size, def_size)),
                   f"LEF size {lef_size[0]:.3f} x {lef_size[1]:.3f} um equals the DEF die {def_size[0]:.3f} x {def_size[1]:.3f} um at the origin")
    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    checks.verdict(not only_lef and not only_def, f"LEF and DEF name the same {len(lef_pins)} pins",
                   [f"LEF only: {name}" for name in only_lef[:4]] + [f"DEF only: {name}" for name in only_def[:4]])
    turned = [f"{name}: LEF {pin['direction']} {pin['use']}, DEF {def_pins[name]['direction']} {def_pins[name]['use']}"
              for name, pin in sorted(lef_pins.items()) if name in def_pins and
              (pin["direction"], pin["use"]) != (def_pins[name]["direction"], def_pins[name]["use"])]
    checks.verdict(not turned, f"LEF and DEF pins agree in direction and use, {len(turned)} differ", turned)
    compare_shapes(checks, "LEF pin shapes against the DEF", lef_pins, def_pins, "LEF", "DEF")
    compare_shapes(checks, "DEF pin shapes against the LEF", def_pins, lef_pins, "DEF", "LEF")

    # LEF against the GDS, and the partition's layout inside it
    layout = kdb.Layout()
    try:
        layout.read(os.path.join(folder, f"{level}.gds"))
    except RuntimeError as error:
        checks.give_up(f"cannot read {level}.gds: {error}")
    check_layout(checks, layout, level, lef_size, lef_pins, layer_map)
    if arguments.partition:
        partition = arguments.partition
        try:
            part_size, part_pins = read_lef(os.path.join(arguments.handoff, partition, f"{partition}.lef"), partition)
        except Unreadable as error:
            checks.give_up(str(error))
        check_layout(checks, layout, partition, part_size, part_pins, layer_map, "merged")
    del layout

    # Netlist ports against LEF and Liberty pins
    power_pins = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    no_lef = [f"{name} ({direction})" for name, direction in sorted(ports.items()) if name not in lef_pins]
    lef_turned = [f"{name}: netlist {direction}, LEF {lef_pins[name]['direction']}" for name, direction in sorted(ports.items())
                  if name in lef_pins and lef_pins[name]["direction"] != direction]
    lef_extra = sorted(set(lef_pins) - set(ports) - power_pins)
    checks.verdict(not no_lef and not lef_turned and not lef_extra,
                   f"each of the {len(ports)} netlist ports has a LEF pin of its direction, and the LEF adds only "
                   f"the power pins {', '.join(sorted(power_pins))}",
                   no_lef[:3] + lef_turned[:3] + [f"LEF only: {name}" for name in lef_extra[:3]])

    corner_arcs = {}
    corner_pins = {}
    for corner in corners:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        try:
            pins, arcs, power = liberty_pins(liberty_cell(path, level))
        except Unreadable as error:
            checks.verdict(False, str(error))
            continue
        corner_pins[corner] = pins
        corner_arcs[corner] = arcs
        no_pin = [name for name in sorted(ports) if name not in pins]
        pin_turned = [f"{name}: netlist {ports[name]}, Liberty {pins[name]}" for name in sorted(ports)
                      if name in pins and pins[name] != ports[name]]
        pin_extra = sorted(set(pins) - set(ports))
        checks.verdict(not no_pin and not pin_turned and not pin_extra and power == power_pins,
                       f"{corner} Liberty: {len(pins)} pins, each netlist port with its direction, "
                       f"power pins {', '.join(sorted(power))}, {sum(arcs.values())} arcs",
                       [f"no pin: {name}" for name in no_pin[:3]] + pin_turned[:3] + [f"Liberty only: {name}" for name in pin_extra[:3]])
    if len(corner_arcs) == len(corners):
        for corner in corners[1:]:
            same_pins = corner_pins[corner] == corner_pins[corners[0]]
            lost = sorted((corner_arcs[corners[0]] - corner_arcs[corner]).elements())
            gained = sorted((corner_arcs[corner] - corner_arcs[corners[0]]).elements())
            checks.verdict(same_pins and not lost and not gained,
                           f"{corner} Liberty has the pins and arcs of {corners[0]}: {len(lost)} arcs missing, {len(gained)} added",
                           [f"missing {arc}" for arc in lost[:3]] + [f"added {arc}" for arc in gained[:3]])
    else:
        checks.verdict(False, "Liberty corners compared: a corner could not be read")

    # Liberty values against views written afresh from the final database
    for corner in corners:
        fresh = os.path.join(arguments.fresh, f"{level}_{corner}.lib")
        print(f"check_views: {corner} Liberty values against {fresh}")
        try:
            result = liberty_values.compare(os.path.join(folder, f"{level}_{corner}.lib"), fresh)
        except liberty_values.Unreadable as error:
            checks.verdict(False, f"{corner} Liberty values: {error}")
            continue
        liberty_values.report(result, lambda ok, text, details: checks.verdict(ok, f"{corner} Liberty values: {text}", details))

    # Constraints: the files that sign-off reads, with every file they source
    config_modes = []
    config_files = [arguments.config]
    while config_files:
        path = config_files.pop(0)
        try:
            with open(path, "rb") as stream:
                config = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            checks.give_up(f"cannot read {path}: {error}")
        config_modes += config.get("mode", [])
        included = config.get("include", [])
        config_files += [included] if isinstance(included, str) else included
    if not config_modes:
        checks.give_up(f"{arguments.config} names no [[mode]]")
    readme_path = os.path.join(arguments.handoff, "README.txt")
    try:
        readme = read_text(readme_path)
    except Unreadable as error:
        checks.give_up(str(error))
    handoff_sdc = os.path.join(folder, "constraints")
    wanted = set()
    outside = set()
    try:
        pending = [path for mode in config_modes for path in mode.get("sdc", [])]
        while pending:
            path = os.path.normpath(pending.pop())
            if os.path.isabs(path) and not path.startswith(os.getcwd() + os.sep):
                outside.add(path)
                continue
            if path in wanted:
                continue
            wanted.add(path)
            pending.extend(sourced_files(path))
    except Unreadable as error:
        checks.give_up(str(error))
    for path in sorted(wanted):
        copy = os.path.join(handoff_sdc, os.path.basename(path))
        same = os.path.isfile(copy) and sha256(copy) == sha256(path)
        checks.verdict(same, f"constraints/{os.path.basename(path)} equals {path}, which sign-off reads"
                       f"{'' if path in [item for mode in config_modes for item in mode.get('sdc', [])] else ' through a source line'}")
    present = sorted(os.listdir(handoff_sdc)) if os.path.isdir(handoff_sdc) else []
    extra = [name for name in present if name not in {os.path.basename(path) for path in wanted}]
    checks.verdict(not extra, f"constraints/ holds only those {len(wanted)} files", extra)
    for path in sorted(outside):
        checks.verdict(path in readme, f"{path}, sourced from outside the repository, is named in README.txt")

    checks.finish()


if __name__ == "__main__":
    main()

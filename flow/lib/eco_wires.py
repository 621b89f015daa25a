#!/usr/bin/env python3
"""ECO wiring in DEF"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_lef(paths, dbu):
    """Layer widths, via shapes and cell pin shapes, in database units"""
    widths, vias, cells = {}, {}, {}
    for path in paths:
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                index += 1
                while index < len(lines) and not lines[index].strip().startswith("END " + name):
                    parts = lines[index].split()
                    if len(parts) >= 2 and parts[0] == "WIDTH" and name not in widths:
                        widths[name] = round(float(parts[1]) * dbu)
                    index += 1
            elif len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and not lines[index].strip().startswith("END " + name):
                    parts = lines[index].replace(";", " ").split()
                    if parts and parts[0] == "LAYER":
                        layer = parts[1]
                    elif parts and parts[0] == "RECT":
                        box = [round(float(value) * dbu) for value in parts[1:5]]
                        shapes.append((layer, box))
                    index += 1
                vias[name] = shapes
            elif len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                size = (0, 0)
                pins = {}
                directions = {}
                index += 1
                while index < len(lines) and lines[index].strip() != "END " + name:
                    parts = lines[index].replace(";", " ").split()
                    if parts and parts[0] == "SIZE":
                        size = (round(float(parts[1]) * dbu), round(float(parts[3]) * dbu))
                    elif parts and parts[0] == "PIN":
                        pin = parts[1]
                        shapes = []
                        layer = None
                        direction = None
                        index += 1
                        while index < len(lines) and lines[index].strip() != "END " + pin:
                            inner = lines[index].replace(";", " ").split()
                            if inner and inner[0] == "DIRECTION":
                                direction = inner[1]
                            if inner and inner[0] == "LAYER":
                                layer = inner[1]
                            elif inner and inner[0] == "RECT":
                                shapes.append((layer, [round(float(value) * dbu) for value in inner[1:5]]))
                            index += 1
                        pins[pin] = shapes
                        directions[pin] = direction
                    elif parts and parts[0] == "OBS":
                        while index < len(lines) and lines[index].strip() != "END":
                            index += 1
                    index += 1
                cells[name] = (size, pins, directions)
            index += 1
    return widths, vias, cells


def place_box(box, origin, orient, size):
    """A macro box in the die, for the row orientations"""
    x, y = origin
    width, height = size
    left, bottom, right, top = box
    if orient == "N":
        return [x + left, y + bottom, x + right, y + top]
    if orient == "FS":
        return [x + left, y + height - top, x + right, y + height - bottom]
    if orient == "S":
        return [x + width - right, y + height - top, x + width - left, y + height - bottom]
    if orient == "FN":
        return [x + width - right, y + bottom, x + width - left, y + top]
    raise ValueError(f"orientation {orient} is not handled")


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Design:
    def __init__(self, path):
        self.text = open(path).read()
        self.lines = self.text.split("\n")
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.components = {}
        self.nets = {}
        self.net_order = []
        section = None
        current = None
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if stripped.startswith("END NETS"):
                    self.nets_end = number
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, (int(x), int(y)), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"name": name, "first": number, "pins": [], "wires": [], "last": number}
                    self.nets[name] = current
                    self.net_order.append(name)
                if current is None:
                    continue
                current["last"] = number
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                    current["wires"].append(number)
                elif not stripped.startswith("+"):
                    for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        current["pins"].append((pin.group(1), pin.group(2)))
                if stripped.endswith(";"):
                    current = None

    def unescape(self, name):
        return name.replace("\\", "")


def wire_shapes(line, widths, vias):
    """Shapes of one wiring line as (layer, box)"""
    text = line.strip()
    text = re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", text).rstrip(" ;")
    words = text.split()
    layer = words[0]
    rest = text[len(layer):]
    if "TAPER" in rest.split()[:1]:
        rest = rest.replace("TAPER", "", 1)
    points = []
    for match in POINT.finditer(rest):
        points.append(match.groups())
    tail = POINT.sub(" ", rest).split()
    x, y = int(points[0][0]), int(points[0][1])
    if tail and tail[0] == "RECT":
        offsets = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])[:4]]
        return [(layer, [x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]])], "metal", layer
    if tail and tail[0].startswith("VIA"):
        shapes = [(via_layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for via_layer, box in vias[tail[0]]]
        cut = [via_layer for via_layer, _ in vias[tail[0]] if via_layer.startswith("V")][0]
        return shapes, "via", cut
    if len(points) < 2:
        raise ValueError(f"wiring line not understood: {line.strip()}")
    second_x = x if points[1][0] == "*" else int(points[1][0])
    second_y = y if points[1][1] == "*" else int(points[1][1])
    half = widths[layer] // 2
    first_extension = int(points[0][2]) if points[0][2] else half
    second_extension = int(points[1][2]) if points[1][2] else half
    left, right = min(x, second_x), max(x, second_x)
    bottom, top = min(y, second_y), max(y, second_y)
    if left == right:
        box = [left - half, bottom - (first_extension if y == bottom else second_extension),
               right + half, top + (second_extension if second_y == top else first_extension)]
    else:
        box = [left - (first_extension if x == left else second_extension), bottom - half,
               right + (second_extension if second_x == right else first_extension), top + half]
    shapes = [(layer, box)]
    if len(tail) and tail[0].startswith("VIA"):
        shapes += [(via_layer, [second_x + b[0], second_y + b[1], second_x + b[2], second_y + b[3]])
                   for via_layer, b in vias[tail[0]]]
    return shapes, "metal", layer


def pin_shapes(design, cells, instance, pin):
    master, origin, orient = design.components[instance]
    size, pins, _ = cells[master]
    return [(layer, place_box(box, origin, orient, size)) for layer, box in pins[pin]]


def elements_touch(first, second):
    for layer, box in first:
        for other_layer, other_box in second:
            if layer == other_layer and touch(box, other_box):
                return True
    return False


def plan(design, widths, vias, cells, touched, keep_layers, reroute, report):
    """Cut each touched net's wires off the pins that left it, and list the nets to route"""
    cut_lines = set()
    extended = []
    routed = []
    candidates = set()
    for name in touched:
        for instance, pin in design.nets[name]["pins"]:
            candidates.add(instance)
    for name in touched:
        net = design.nets[name]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in reroute):
            cut_lines.update(net["wires"])
            routed.append(name)
            report.write(f"{name}\tanew\t{len(net['wires'])} wires removed\n")
            continue
        wires = [(number, *wire_shapes(design.lines[number], widths, vias)) for number in net["wires"]]
        if not wires:
            routed.append(name)
            report.write(f"{name}\tnew\t{len(net['pins'])} pins\n")
            continue
        own = set(net["pins"])
        pins = {}
        for instance, pin in net["pins"]:
            pins[(instance, pin)] = pin_shapes(design, cells, instance, pin)

        # Pins that the wires reach but that now belong to another net
        left = []
        for instance in sorted(candidates):
            master = design.components[instance][0]
            for pin in cells[master][1]:
                if (instance, pin) in own or pin in ("VDD", "VSS"):
                    continue
                shapes = pin_shapes(design, cells, instance, pin)
                if any(elements_touch(shapes, wire[1]) for wire in wires):
                    left.append((instance, pin, shapes))

        # Remove the wires on those pins, then each dangling wire after them
        removed = set()
        frontier = []
        dead_ends = set()
        for instance, pin, shapes in left:
            for index, wire in enumerate(wires):
                if index not in removed and elements_touch(shapes, wire[1]):
                    if wire[3] in keep_layers:
                        print(f"eco: {name} meets {instance}/{pin} on held layer {wire[3]}")
                        sys.exit(1)
                    removed.add(index)
                    frontier.append(index)
        while frontier:
            current = frontier.pop()
            for index, wire in enumerate(wires):
                if index in removed or not elements_touch(wires[current][1], wire[1]):
                    continue
                if wire[3] in keep_layers:
                    dead_ends.add(index)
                    continue
                degree = sum(1 for other, candidate in enumerate(wires)
                             if other != index and other not in removed and elements_touch(wire[1], candidate[1]))
                degree += sum(1 for shapes in pins.values() if elements_touch(wire[1], shapes))
                if degree <= 1:
                    removed.add(index)
                    frontier.append(index)
        for index in sorted(removed):
            cut_lines.add(wires[index][0])
        kept = [wire for index, wire in enumerate(wires) if index not in removed]
        for instance, pin, _ in left:
            report.write(f"{name}\tcut\t{instance}/{pin}\n")
        if removed:
            layers = sorted({wires[index][3] for index in removed})
            report.write(f"{name}\tremoved\t{len(removed)} wires on {' '.join(layers)}\n")

        # Nets whose kept wires miss a pin are completed by the router
        missed = [key for key, shapes in pins.items() if not any(elements_touch(shapes, wire[1]) for wire in kept)]
        if missed and len(missed) == len(pins):
            print(f"eco: {name} keeps wires that reach none of its pins")
            sys.exit(1)
        if missed:
            ends = [wires[index] for index in sorted(dead_ends)
                    if sum(1 for other in kept if other is not wires[index] and elements_touch(wires[index][1], other[1])) <= 1]
            extended.append((name, missed, kept, pins, ends))
            names = " ".join(f"{instance}/{pin}" for instance, pin in missed)
            report.write(f"{name}\textended\t{len(missed)} new pins: {names}\n")
    return cut_lines, extended, routed


def write_held(design, cells, cut_lines, extended, routed, out_path, list_path, report, prefix):
    """The design to route, with the cut wires left out. The new pins of each
    net that keeps its wires form a branch net with one of the net's own pins,
    its driver where it has one, and the router joins them there. A net whose
    cut left a dead-end via on a held layer is joined at that via instead,
    from the via's lower layer, which the splice puts back."""
    lifted = set()
    branches = []
    for name, missed, kept, pins, ends in extended:
        if ends:
            number, shapes, kind, layer = ends[0]
            lower = sorted((shape for shape in shapes if not shape[0].startswith("V")), key=lambda shape: shape[0])[0]
            lifted.add(number)
            branches.append((name, missed, None, lower))
            report.write(f"{name}\tbranch\t{len(missed)} new pins, joined at the dead-end {layer} via "
                         f"on {lower[0]} ({lower[1][0]} {lower[1][1]}) ({lower[1][2]} {lower[1][3]})\n")
            continue
        # Land on the parent's longest M2 or M3 segment, away from the pins
        segments = [wire for wire in kept if wire[2] == "metal" and wire[3] in ("M2", "M3") and len(wire[1]) == 1]
        number, shapes, kind, layer = max(segments, key=lambda wire: max(wire[1][0][1][2] - wire[1][0][1][0],
                                                                           wire[1][0][1][3] - wire[1][0][1][1]))
        lifted.add(number)
        branches.append((name, missed, None, shapes[0]))
        box = shapes[0][1]
        report.write(f"{name}\tbranch\t{len(missed)} new pins, joined on {layer} ({box[0]} {box[1]}) ({box[2]} {box[3]})\n")

    text = "\n".join(line for number, line in enumerate(design.lines) if number not in cut_lines and number not in lifted)
    text = fix_open_nets(text)

    # Move each branch's pins off its parent
    for name, missed, anchor, landing in branches:
        pattern = re.compile(r"(^\s*- " + re.escape(name) + r" )(.*?)(\+ USE|;|\n\s*\+)", re.S | re.M)
        match = pattern.search(text)
        block = match.group(2)
        for instance, pin in missed + ([anchor] if anchor else []):
            block, count = re.subn(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", block, count=1)
            if count != 1:
                print(f"eco: {instance}/{pin} not found on {name}")
                sys.exit(1)
        text = text[:match.start(2)] + block + text[match.end(2):]

    # Add the branch nets, and a landing pin where a branch ends on a via
    net_lines = []
    pin_lines = []
    for name, missed, anchor, landing in branches:
        branch = prefix + name
        terminals = missed + ([anchor] if anchor else [("PIN", branch)])
        net_lines.append(f"    - {branch} " + " ".join(f"( {instance} {pin} )" for instance, pin in terminals) + " + USE SIGNAL ;")
        if landing:
            layer, box = landing
            x = (box[0] + box[2]) // 2
            y = (box[1] + box[3]) // 2
            pin_lines += [f"    - {branch} + NET {branch} + DIRECTION INPUT + USE SIGNAL",
                          "      + PORT",
                          f"        + LAYER {layer} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )",
                          f"        + FIXED ( {x} {y} ) N ;"]
        routed.append(branch)
    text = re.sub(r"^END NETS", "\n".join(net_lines) + "\nEND NETS", text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + len(branches)} ;", text, count=1, flags=re.M)
    if pin_lines:
        text = re.sub(r"^END PINS", "\n".join(pin_lines) + "\nEND PINS", text, count=1, flags=re.M)
        text = re.sub(r"^PINS (\d+) ;", lambda m: f"PINS {int(m.group(1)) + len(pin_lines) // 4} ;", text, count=1, flags=re.M)
    open(out_path, "w").write(text)
    with open(list_path, "w") as stream:
        for name in routed:
            stream.write(name + "\n")


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def is_output(design, cells, key):
    instance, pin = key
    master = design.components[instance][0]
    return cells[master][2].get(pin) == "OUTPUT"


def fix_open_nets(text):
    """End each net block with a semicolon where cut lines took it away"""
    lines = text.split("\n")
    inside = False
    open_block = False
    first_wire = True
    for index, line in enumerate(lines):
        stripped = line.strip()
        if inside and stripped.startswith("- "):
            first_wire = True
        elif inside and (stripped.startswith("NEW ") or stripped.startswith("+ ROUTED")):
            if first_wire and stripped.startswith("NEW "):
                line = line.replace("NEW ", "+ ROUTED ", 1)
                lines[index] = line
            elif not first_wire and stripped.startswith("+ ROUTED"):
                line = line.replace("+ ROUTED ", "NEW ", 1)
                lines[index] = line
            first_wire = False
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            if open_block:
                lines[last] = lines[last] + " ;"
            inside = False
            continue
        if not inside:
            continue
        if stripped.startswith("- "):
            if open_block:
                lines[last] = lines[last] + " ;"
            open_block = not stripped.endswith(";")
            last = index
        elif stripped:
            last = index
            if stripped.endswith(";"):
                open_block = False
    return "\n".join(lines)


def tidy_branch(lines, parent_lines, widths, vias):
    """Leave out what of a branch its parent's wires already cover: runs along
    a parent segment on the same track, and vias on a parent via of the same
    cut. A run that ends inside a parent via ends at the via's centre."""
    segments = []
    centres = []
    for line in parent_lines:
        shapes, kind, layer = wire_shapes("NEW " + line, widths, vias)
        if kind == "via":
            point = [int(value) for value in re.findall(r"-?\d+", line.split("VIA")[0])[-2:]]
            centres.append((layer, point, shapes))
        else:
            match = re.match(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$", line)
            if match:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                segments.append((match.group(1), x1, y1, x2, y2))
    out = []
    for line in lines:
        shapes, kind, layer = wire_shapes("NEW " + line, widths, vias)
        if kind == "via":
            cut = [box for name, box in shapes if name == layer]
            if any(touch(cut[0], box) for via_layer, point, other in centres
                   for name, box in other if name == layer and via_layer == layer):
                continue
            out.append(line)
            continue
        match = re.match(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$", line)
        if not match:
            out.append(line)
            continue
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        horizontal = y1 == y2
        axis_low, axis_high = sorted((x1, x2) if horizontal else (y1, y2))
        track = y1 if horizontal else x1
        pieces = [(axis_low, axis_high)]
        for seg_layer, sx1, sy1, sx2, sy2 in segments:
            if seg_layer != layer or (sy1 == sy2) != horizontal:
                continue
            if (sy1 if horizontal else sx1) != track:
                continue
            low, high = sorted((sx1, sx2) if horizontal else (sy1, sy2))
            split = []
            for a, b in pieces:
                if b <= low or a >= high:
                    split.append((a, b))
                    continue
                if a < low:
                    split.append((a, low))
                if b > high:
                    split.append((high, b))
            pieces = split
        for a, b in pieces:
            # End a run that stops inside a parent via at the via's centre
            for end in (0, 1):
                point = (a, track) if horizontal else (track, a)
                if end:
                    point = (b, track) if horizontal else (track, b)
                for via_layer, centre, other in centres:
                    for name, box in other:
                        if name == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                            aligned = centre[1] == track if horizontal else centre[0] == track
                            if aligned:
                                value = centre[0] if horizontal else centre[1]
                                if end:
                                    b = value
                                else:
                                    a = value
            if b <= a:
                continue
            if horizontal:
                out.append(f"{layer} ( {a} {track} ) ( {b} * )")
            else:
                out.append(f"{layer} ( {track} {a} ) ( * {b} )")
    return out


def splice(design, cut_lines, routed_path, route_list, prefix, out_path, widths, vias):
    """Give each new net the router's wiring, and each branch's wiring to its
    parent, whose own wires stay"""
    routed_design = Design(routed_path)
    names = [line.strip() for line in open(route_list) if line.strip()]
    wiring = {}
    joined = {}
    for name in names:
        net = routed_design.nets.get(name)
        if net is None:
            print(f"eco: routed design lacks {name}")
            sys.exit(1)
        lines = [re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", routed_design.lines[number].strip().rstrip(" ;"))
                 for number in net["wires"]]
        if not lines:
            print(f"eco: {name} was not routed")
            sys.exit(1)
        if name.startswith(prefix):
            parent = name[len(prefix):]
            parent_lines = [re.sub(r"^\+ ROUTED\s+|^NEW\s+", "", design.lines[number].strip().rstrip(" ;"))
                            for number in design.nets[parent]["wires"] if number not in cut_lines]
            joined[parent] = tidy_branch(lines, parent_lines, widths, vias)
        else:
            wiring[name] = lines

    skipped = set(cut_lines)
    for name in wiring:
        skipped.update(design.nets[name]["wires"])
    text = fix_open_nets("\n".join(line for number, line in enumerate(design.lines) if number not in skipped))

    # Put the wiring before each net's closing semicolon
    out = []
    inside = False
    current = None
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
        elif stripped.startswith("END NETS"):
            inside = False
        if inside and stripped.startswith("- "):
            current = stripped.split()[1]
        if inside and stripped.endswith(";") and (current in wiring or current in joined):
            new = wiring.pop(current, None)
            keyword = "+ ROUTED"
            if new is None:
                new = joined.pop(current)
                keyword = "NEW"
            out.append(line.rstrip()[:-1].rstrip())
            for index, wire in enumerate(new):
                out.append(f"      {keyword if index == 0 else 'NEW'} {wire}")
            out[-1] += " ;"
            current = None
            continue
        out.append(line)
        if inside and stripped.endswith(";"):
            current = None
    if wiring or joined:
        print(f"eco: no net for the wiring of {sorted(wiring) + sorted(joined)}")
        sys.exit(1)
    open(out_path, "w").write(fix_open_nets("\n".join(out)))


def main():
    parser = argparse.ArgumentParser(description="hold, cut and splice ECO wiring in DEF")
    parser.add_argument("step", choices=["hold", "splice"])
    parser.add_argument("--def", dest="def_file", required=True, help="the patched design, with the release's wires")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--touched", required=True, help="nets that the patch touched, one a line")
    parser.add_argument("--keep-layers", default="", help="layers whose wires stay as they are")
    parser.add_argument("--reroute", action="append", default=[], help="nets, by pattern, routed anew without their wires")
    parser.add_argument("--prefix", default="eco_branch_", help="names of the branch nets")
    parser.add_argument("--held", help="hold: the design to route")
    parser.add_argument("--routes", help="hold: the nets to route; splice: the same list")
    parser.add_argument("--report", help="what was cut, extended and joined")
    parser.add_argument("--routed", help="splice: the routed design")
    parser.add_argument("--out", help="splice: the patched design with its new wiring")
    options = parser.parse_args()

    design = Design(options.def_file)
    widths, vias, cells = read_lef(options.lef, design.dbu)
    touched = [line.strip() for line in open(options.touched) if line.strip()]
    missing = [name for name in touched if name not in design.nets]
    if missing:
        print(f"eco: touched nets not in the design: {missing}")
        sys.exit(1)
    keep_layers = set(options.keep_layers.split()) if options.keep_layers else set()
    report_path = options.report or "/dev/null"
    # The splice plans again, with the hold step's report already written
    with open(report_path if options.step == "hold" else "/dev/null", "w") as report:
        cut_lines, extended, routed = plan(design, widths, vias, cells, touched, keep_layers, options.reroute, report)
    print(f"eco: {len(cut_lines)} wiring lines cut, {len(routed)} nets routed whole, {len(extended)} nets joined by branches")

    if options.step == "hold":
        with open(report_path, "a") as report:
            write_held(design, cells, cut_lines, extended, routed, options.held, options.routes, report, options.prefix)
        print(f"eco: wrote {options.held} and {options.routes}")
    else:
        splice(design, cut_lines, options.routed, options.routes, options.prefix, options.out, widths, vias)
        print(f"eco: wrote {options.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of one level by group, cell class and cause."""

import argparse
import collections
import gzip
import json
import math
import pathlib
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file: {path}")
    return path


# ---------------------------------------------------------------------------
# LEF: cell sizes and pin directions

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: SIZE of {name} does not parse: {line.strip()}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": None}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if masters[name]["size"] is None:
                        fail(f"{path}:{number}: {name} has no SIZE")
                    name = None
    if not masters:
        fail("no MACRO in the LEFs")
    return masters


def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None:
        fail(f"LEF of {master} has no pin {pin}")
    return entry["direction"]


# ---------------------------------------------------------------------------
# Structural Verilog: one flat module of cell instances

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    """Split on separator outside braces and parentheses."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path, masters=None):
        self.path = need(path)
        self.ports = {}  # bit name: direction
        self.vectors = {}  # name: (msb, lsb)
        self.instances = {}  # name: (master, {pin bit: net bit})
        self.module = None
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in self._statements(text):
            self._statement(statement)
        if self.module is None:
            fail(f"{self.path}: no module")
        self.masters = masters
        self.drivers = {}  # net: (instance or None for a port, pin)
        self.loads = collections.defaultdict(list)  # net: [(instance or None, pin)]
        if masters is not None:
            self._connect(masters)

    def _statements(self, text):
        buffer = []
        index = 0
        start = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield text[start:index].strip()
                start = index + 1
            index += 1
        tail = text[start:].strip()
        if tail not in ("endmodule", ""):
            fail(f"{self.path}: text after the last statement: {tail[:80]}")

    def _statement(self, statement):
        statement = re.sub(r"^endmodule\s*", "", statement).strip()
        if not statement:
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            if self.module is not None:
                fail(f"{self.path}: more than one module (the netlist must be flat)")
            self.module = statement.split()[1].split("(")[0]
            return
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if not match:
                fail(f"{self.path}: declaration does not parse: {statement[:80]}")
            for name in split_top(match[4]):
                if not re.fullmatch(IDENT, name):
                    fail(f"{self.path}: declared name does not parse: {name[:80]}")
                name = unescape(name)
                if match[2] is not None:
                    self.vectors[name] = (int(match[2]), int(match[3]))
                if keyword != "wire":
                    for bit in self._bits_of(name):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            fail(f"{self.path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: statement does not parse: {statement[:120]}")
        master, name, body = match[1], unescape(match[2]), match[3]
        pins = {}
        if body.strip():
            for connection in split_top(body):
                found = re.match(r"\.(" + IDENT + r")\s*\((.*)\)$", connection, re.S)
                if not found:
                    fail(f"{self.path}: connection of {name} does not parse: {connection[:80]}")
                pin = unescape(found[1])
                bits = self._expression(found[2].strip(), name)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def _bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, text, where):
        if text == "":
            return [None]
        if text.startswith("{"):
            if not text.endswith("}"):
                fail(f"{self.path}: concatenation at {where} does not parse: {text[:80]}")
            bits = []
            for part in split_top(text[1:-1]):
                bits.extend(self._expression(part, where))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
        if constant:
            width = int(constant[1])
            value = int(constant[3].replace("_", ""), 2 if constant[2] == "b" else 16)
            return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        match = re.fullmatch(r"(" + IDENT + r")\s*(?:\[(\d+)(?::(\d+))?\])?", text)
        if not match:
            fail(f"{self.path}: net at {where} does not parse: {text[:80]}")
        name = unescape(match[1])
        if match[2] is None:
            return self._bits_of(name)
        if match[3] is None:
            return [f"{name}[{match[2]}]"]
        msb, lsb = int(match[2]), int(match[3])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _connect(self, masters):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (master, pins) in self.instances.items():
            if master not in masters:
                fail(f"{self.path}: no LEF gives the cell {master} of {name}")
            for pin, net in pins.items():
                if net is None or net.startswith("const"):
                    continue
                direction = pin_direction(masters, master, pin)
                if direction == "OUTPUT":
                    if net in self.drivers and self.drivers[net][0] is not None:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.loads[net].append((name, pin))

    def outputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items()
                if net and pin_direction(self.masters, master, pin) == "OUTPUT"]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items()
                if net and pin_direction(self.masters, master, pin) == "INPUT"]


def read_def_components(path):
    """{instance: master} of the DEF's COMPONENTS, physical-only cells included."""
    path = need(path)
    components, declared, inside, statement = {}, None, False, ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                if match := re.match(r"COMPONENTS (\d+) ;", line):
                    declared, inside = int(match[1]), True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                fail(f"{path}:{number}: component does not parse: {statement[:80]}")
            components[match[1].replace("\\", "")] = match[2]
            statement = ""
        else:
            fail(f"{path}: no END COMPONENTS (truncated?)")
    if declared is None or declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


# ---------------------------------------------------------------------------
# Sign-off's power table, groups, activity and figures

def read_instances(path):
    path = need(path)
    lines = path.read_text().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: the file does not end in a newline (truncated?)")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power does not parse: {line[:80]}")
        if any(math.isnan(value) or value < 0 for value in values):
            fail(f"{path}:{number}: a power is negative or not a number: {line[:80]}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: internal + switching + leakage differs from total: {line[:80]}")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_groups(path):
    path = need(path)
    groups, clocks, finished = {}, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]  # later lines win, as in sign-off
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks[match[1]] = (float(match[2]) * 1e9, int(match[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            fail(f"{path}:{number}: line does not parse: {line[:80]}")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED (the groups are incomplete)")
    return groups, clocks


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """{pin or port, hierarchy '.'-separated: (toggles per s, duty)}"""
    path = need(path)
    activity = {}
    in_block = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if in_block:
            if line == "}":
                in_block = False
            continue
        if match := re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line):
            try:
                activity[tcl_unescape(match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: activity does not parse: {line[:80]}")
        elif line.startswith("foreach {objects setter}"):
            in_block = True
        elif line.strip():
            fail(f"{path}:{number}: line does not parse: {line[:80]}")
    if in_block:
        fail(f"{path}: the annotation loop is not closed (truncated?)")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    path = need(path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: does not parse: {error}")
    figures = report.get("figures")
    if not figures or "power_mw" not in figures:
        fail(f"{path}: no power figures")
    return report


def read_edge_energy(lib_paths):
    """{cell: pJ per clock edge} of each macro view's clk pin."""
    energies = {}
    for path in lib_paths:
        path = need(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        clk = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)(.*?)\n\s{4}\}", text, re.S)
        if not cell:
            fail(f"{path}: no cell")
        if not clk:
            continue  # a view without a clk pin (the partition's) gives no edge energy
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.eE+-]+)", clk[1])
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.eE+-]+)", clk[1])
        if not rise or not fall:
            fail(f"{path}: the clk pin of {cell[1]} has no rise_power and fall_power")
        energies[cell[1]] = (float(rise[1]), float(fall[1]))
    return energies


def read_sram_counts(path):
    path = need(path)
    counts = {}
    passed = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("POWER sram "):
            words = line.split()
            if len(words) < 5 or (len(words) - 3) % 2:
                fail(f"{path}:{number}: count line does not parse: {line[:80]}")
            fields = dict(zip(words[3::2], words[4::2]))
            try:
                counts[words[2]] = {key: int(value) for key, value in fields.items()}
            except ValueError:
                fail(f"{path}:{number}: a count does not parse: {line[:80]}")
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        fail(f"{path}: the workload run did not pass")
    if not counts:
        fail(f"{path}: no SRAM counts")
    return counts


# ---------------------------------------------------------------------------
# Classes of cell

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|SDFH|SDFL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
CLASSES = [
    "SRAMs", "partitions", "clock tree buffers", "clock gates", "clock muxes (RTL)", "registers",
    "synthesized logic", "repair buffers", "repair restructured logic", "hold pads", "port buffers",
    "tie cells (flow copies)", "spares", "taps and end caps", "decap", "fill",
]
FLOW_ADDED = {"clock tree buffers", "repair buffers", "repair restructured logic", "hold pads", "port buffers",
              "tie cells (flow copies)", "spares", "taps and end caps", "decap", "fill"}


def classify(name, master, synthesized, group, partition_master):
    if master.startswith("fakeram"):
        return "SRAMs"
    if master == partition_master:
        return "partitions"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "taps and end caps"
    if name.startswith("decap_") or master.startswith("DECAP"):
        return "decap"
    if name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold pads"
    if re.fullmatch(r"(input|output)\d+", name) or re.fullmatch(r"scan_out_\d+_buffer", name):
        return "port buffers"
    if re.match(r"(clkbuf_|clkload|clock_macro_buffer_\d+$|scan_clk_delay\d+$)", name):
        return "clock tree buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if re.fullmatch(r"(rebuffer|load_slew|max_length|split|wire)\d+", name):
        return "repair buffers"
    if re.fullmatch(r"remap\d+", name):
        return "repair restructured logic"
    if name in synthesized:
        if SEQUENTIAL.match(master):
            return "registers"
        if group == "clock":
            return "clock muxes (RTL)"
        return "synthesized logic"
    if master.startswith("TIE"):
        return "tie cells (flow copies)"
    return None


# ---------------------------------------------------------------------------
# Tables

def rst_table(title, header, rows, note=None):
    """A reStructuredText simple table under a title line."""
    cells = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return "   " + " ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(cells[0]), rule]
    lines.extend(line(row) for row in cells[1:])
    lines.extend([rule, ""])
    if note:
        lines.extend([note, ""])
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def rate(value):
    return "-" if value is None else f"{value / 1e6:.1f}"


class Level:
    def __init__(self, args):
        self.args = args
        self.name = args.config
        config = pathlib.Path(args.results) / "signoff" / args.config
        self.masters = read_lef(args.lef)
        self.power = read_instances(config / "power" / "instances.tsv")
        self.groups, self.clocks = read_groups(config / "power" / "clocks.log")
        self.activity = read_activity(config / "activity" / "activity.tcl")
        self.report = read_report(config / "report.json")
        self.netlist = Netlist(config / "layout" / "final.v", self.masters)
        self.synth = Netlist(args.synth)
        self.figures = self.report["figures"]
        self.window_ns = float(self.figures["workload_ns"])
        self.partition_mw = 0.0
        if args.partition_report:
            self.partition_mw = float(read_report(args.partition_report)["figures"]["power_mw"])
        self.components = read_def_components(config / "layout" / "final.def")
        missing = set(self.components) ^ set(self.power)
        if missing:
            fail(f"the power table and the final DEF differ in {len(missing)} instances, e.g. {sorted(missing)[:3]}")
        for name, (master, _pins) in self.netlist.instances.items():
            if self.components.get(name) != master:
                fail(f"the final netlist's {name} ({master}) is not the DEF's ({self.components.get(name)})")
        for name, master in self.components.items():
            if name not in self.netlist.instances:
                if master not in self.masters:
                    fail(f"no LEF gives the cell {master} of {name}")
                self.netlist.instances[name] = (master, {})
        synthesized = set(self.synth.instances)
        self.cls = {}
        unknown = []
        for name, (master, _pins) in self.netlist.instances.items():
            found = classify(name, master, synthesized, self.groups.get(name), args.partition_master)
            if found is None:
                unknown.append(f"{name} ({master})")
            self.cls[name] = found
        if unknown:
            fail(f"{len(unknown)} instances fit no class, e.g. {', '.join(unknown[:5])}")
        self.removed = len(synthesized - set(self.netlist.instances))
        self.removed_names = synthesized - set(self.netlist.instances)
        self.watts = {name: row[4] for name, row in self.power.items()}
        for name, cls in self.cls.items():
            if cls == "partitions":
                self.watts[name] += self.partition_mw / 1e3
        self.clock_rate = {}
        for clock in self.clocks:
            if clock in self.activity:
                self.clock_rate[clock] = self.activity[clock][0] / 2

    # activity of a pin, keyed as the annotation keys it
    def pin_activity(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}")

    def output_rate(self, instance):
        rates = [self.pin_activity(instance, pin) for pin, _net in self.netlist.outputs(instance)]
        rates = [value[0] for value in rates if value is not None]
        return max(rates) if rates else None

    def net_activity(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] is None:
            return self.activity.get(net)
        return self.pin_activity(*driver)

    def area(self, instance):
        width, height = self.masters[self.netlist.instances[instance][0]]["size"]
        return width * height

    # -- power by group ------------------------------------------------------
    def group_table(self):
        sums = collections.Counter()
        counts = collections.Counter()
        for name, watts in self.watts.items():
            master = self.netlist.instances[name][0]
            if self.cls[name] in ("SRAMs", "partitions"):
                group = "macro"
            else:
                group = self.groups.get(name, "combinational")
            sums[group] += watts
            counts[group] += 1
        total = sum(sums.values())
        rows = []
        for group in ("clock", "sequential", "combinational", "macro", "pad"):
            figure = self.figures.get(f"{group}_power_mw")
            rows.append([group, f"{counts[group]:,}", mw(sums[group]), f"{100 * sums[group] / total:.1f}",
                         "-" if figure is None else f"{figure:.3f}"])
        rows.append(["total", f"{sum(counts.values()):,}", mw(total), "100.0", f"{self.figures['power_mw']:.3f}"])
        for group in ("clock", "sequential", "combinational", "macro"):
            figure = self.figures.get(f"{group}_power_mw")
            if figure is not None and abs(sums[group] * 1e3 - figure) > 1e-3 * max(1.0, figure):
                fail(f"group {group}: {sums[group] * 1e3:.4f} mW here, {figure:.4f} mW in report.json")
        if abs(total * 1e3 - self.figures["power_mw"]) > 1e-3 * self.figures["power_mw"]:
            fail(f"total {total * 1e3:.4f} mW here, {self.figures['power_mw']:.4f} mW in report.json")
        return rst_table(f"{self.name}: power by sign-off's group (mW, TT, workload {self.window_ns:.1f} ns)",
                         ["Group", "Cells", "Power", "Share %", "report.json"], rows)

    # -- power by class ------------------------------------------------------
    def class_table(self):
        data = {cls: collections.Counter() for cls in CLASSES}
        rates = collections.defaultdict(list)
        for name, cls in self.cls.items():
            row = self.power[name]
            entry = data[cls]
            entry["count"] += 1
            entry["area"] += self.area(name)
            entry["internal"] += row[1]
            entry["switching"] += row[2]
            entry["leakage"] += row[3]
            entry["total"] += self.watts[name]
            if cls not in ("fill", "taps and end caps", "decap", "partitions"):
                value = self.output_rate(name)
                if value is not None:
                    rates[cls].append(value)
        total = sum(entry["total"] for entry in data.values())
        rows = []
        for cls in CLASSES:
            entry = data[cls]
            if not entry["count"]:
                continue
            mean = sum(rates[cls]) / len(rates[cls]) if rates[cls] else None
            rows.append([cls, f"{entry['count']:,}", f"{entry['area']:,.1f}", mw(entry["internal"]),
                         mw(entry["switching"]), mw(entry["leakage"]), mw(entry["total"]),
                         f"{100 * entry['total'] / total:.1f}", rate(mean)])
        rows.append(["total", f"{sum(e['count'] for e in data.values()):,}",
                     f"{sum(e['area'] for e in data.values()):,.1f}", mw(sum(e['internal'] for e in data.values())),
                     mw(sum(e['switching'] for e in data.values())), mw(sum(e['leakage'] for e in data.values())),
                     mw(total), "100.0", ""])
        added = sum(data[cls]["count"] for cls in FLOW_ADDED if cls not in ("fill", "taps and end caps", "decap", "spares"))
        kept = sum(data[cls]["count"] for cls in data if cls not in FLOW_ADDED and cls not in ("SRAMs", "partitions"))
        synth_cells = sum(1 for master, _pins in self.synth.instances.values()
                          if not master.startswith("fakeram") and master != self.args.partition_master)
        note = (f"Synthesized netlist: {synth_cells:,} cells, of which {kept:,} remain in the final "
                f"netlist (registers, logic, clock gates and muxes, resized in place) and {self.removed:,} were removed "
                f"by the flow (placed cells grew by {kept + added + data['spares']['count'] - synth_cells:,}); "
                f"the flow added {added:,} cells of function (clock tree, repair, hold, port buffers, "
                f"tie copies), besides spares, taps, decap and fill. "
                + (f"Partitions count with their own sign-off run's {self.partition_mw:.4f} mW each. "
                   if self.partition_mw else "")
                + "Toggle rate is the mean over the cells of each one's fastest output, MHz.")
        self.class_data = data
        return rst_table(f"{self.name}: power by class of cell",
                         ["Class", "Cells", "Area (um²)", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                          "Share %", "Toggle MHz"], rows, note)

    # -- SRAM accesses ---------------------------------------------------------
    def sram_tables(self, counts_path, lib_paths):
        counts = read_sram_counts(counts_path)
        energies = read_edge_energy(lib_paths)
        kinds = ["event_read", "event_write", "init_sweep", "scrub_step", "hist_read", "hist_write",
                 "hist_readout", "reset", "other"]
        srams = sorted(name for name, cls in self.cls.items() if cls == "SRAMs")
        if set(srams) != set(counts):
            fail(f"the SRAM counts name {sorted(set(counts) ^ set(srams))[:3]} apart from the netlist's SRAMs")
        rows_kind, rows_gate = [], []
        total_saving = {"ways": 0.0, "histograms": 0.0}
        total_clock = 0.0
        for name in srams:
            master = self.netlist.instances[name][0]
            if master not in energies:
                fail(f"no macro view gives the clock energy of {master}")
            rise, fall = energies[master]
            entry = counts[name]
            if sum(entry[kind] for kind in kinds) != entry["enabled"]:
                fail(f"{counts_path}: {name}: the kinds do not add up to the enabled cycles")
            short = name.replace("u_core.", "").replace(".u_macro", "")
            rows_kind.append([short, f"{entry['cycles']:,}", f"{entry['enabled']:,}",
                              f"{100 * entry['enabled'] / entry['cycles']:.1f}", f"{entry['writes']:,}"]
                             + [f"{entry[kind]:,}" for kind in kinds])
            ce = self.pin_activity(name, "ce_in")
            clk = self.pin_activity(name, "clk")
            if ce is None or clk is None:
                fail(f"the activity has no ce_in or clk of {name}")
            edges = clk[0] * self.window_ns * 1e-9  # both edges, from the activity
            cycles_activity = edges / 2
            enabled_activity = ce[1] * cycles_activity
            edge_pj = (rise + fall) / 2
            clock_mw = edges * edge_pj / self.window_ns
            # gated by ce: only enabled cycles pass their two edges
            saving_rtl = (entry["cycles"] - entry["enabled"]) * (rise + fall) / self.window_ns
            saving_activity = (cycles_activity - enabled_activity) * (rise + fall) / self.window_ns
            total_clock += clock_mw
            total_saving["histograms" if "hist" in name else "ways"] += saving_rtl
            rows_gate.append([short, f"{2 * entry['cycles']:,}", f"{edges:,.0f}", f"{2 * entry['enabled']:,}",
                              f"{2 * enabled_activity:,.0f}", f"{ce[1]:.4f}", f"{clock_mw:.3f}",
                              f"{self.watts[name] * 1e3:.3f}", f"{saving_rtl:.3f}", f"{saving_activity:.3f}"])
        rows_gate.append(["total (16 ways)", "", "", "", "", "", "", "", f"{total_saving['ways']:.2f}", ""])
        rows_gate.append(["total (2 histograms)", "", "", "", "", "", "", "", f"{total_saving['histograms']:.2f}", ""])
        rows_gate.append(["total (18 SRAMs)", "", "", "", "", "", f"{total_clock:.2f}",
                          mw(sum(self.watts[name] for name in srams)),
                          f"{total_saving['ways'] + total_saving['histograms']:.2f}", ""])
        text = rst_table(f"{self.name}: SRAM accesses in the workload, by kind (rising edges with the chip enable high)",
                         ["SRAM", "Cycles", "Enabled", "Enabled %", "Writes"] + kinds, rows_kind,
                         "Counted on the RTL bench with tests/power/sram_access_count.sv bound in; u_entry and "
                         "u_sums of a way share one enable. A scrub_step is the step's read or invalidation and "
                         "its scrub slots; reset is the enable held high while reset is applied.")
        text += "\n" + rst_table(
            f"{self.name}: SRAM clock edges and the saving of gating each clock by its chip enable "
            f"({energies[self.netlist.instances[srams[0]][0]][0]} pJ an edge, typical-only view: estimates)",
            ["SRAM", "Edges (RTL)", "Edges (activity)", "Enabled edges (RTL)", "Enabled edges (ce duty)",
             "ce_in duty", "Clock mW", "SRAM mW", "Saving mW (RTL)", "Saving mW (duty)"], rows_gate,
            "Clock mW is the view's edge energy on every clock edge in the window; the saving leaves both "
            "edges of each enabled cycle and drops the others, without the gate's own power.")
        return text

    # -- clock network ---------------------------------------------------------
    def clock_source(self, instance, pin):
        """Walk back from a clock pin through buffers and inverters: (ICG or None, root, leaf net)."""
        net = self.netlist.instances[instance][1].get(pin)
        leaf = net
        gate = None
        for _ in range(200):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return gate, f"undriven {net}", leaf
            name, driver_pin = driver
            if name is None:
                return gate, net, leaf
            master = self.netlist.instances[name][0]
            if master.startswith("ICG"):
                if gate is None:
                    gate = name
                net = self.netlist.instances[name][1].get("CLK")
                continue
            if BUFFER.match(master) or master.startswith("INV"):
                net = self.netlist.inputs(name)[0][1]
                continue
            return gate, name, leaf
        fail(f"clock of {instance}/{pin} is deeper than 200 cells")

    def clock_pin(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin in ("CLK", "clk"):
            if pin in pins:
                return pin
        fail(f"register or SRAM {instance} ({master}) has no clock pin")

    def domain(self, root):
        if root is None:
            return "-"
        for word in ("rx_clock_mux", "core_clock_mux"):
            if word in root:
                return "rx" if word.startswith("rx") else "core"
        if root.startswith("rx_clk"):
            return "rx"
        if root.startswith(("core_clk", "scan_clk")):
            return root.split("[")[0]
        return root

    def gating_tables(self):
        registers = [name for name, cls in self.cls.items() if cls == "registers"]
        behind = collections.defaultdict(list)
        ungated = []
        self.reg_clock = {}
        for name in registers:
            gate, root, leaf = self.clock_source(name, self.clock_pin(name))
            self.reg_clock[name] = (gate, root, leaf)
            if gate:
                behind[gate].append(name)
            else:
                ungated.append(name)
        core_rate = max(self.clock_rate.values()) if self.clock_rate else None
        rows = []
        for gate in sorted(behind, key=lambda g: -len(behind[g])):
            enable = self.pin_activity(gate, "ENA")
            gclk = self.pin_activity(gate, "GCLK")
            clk = self.pin_activity(gate, "CLK")
            power = sum(self.watts[name] for name in behind[gate])
            rows.append([gate, len(behind[gate]), "-" if enable is None else f"{enable[1]:.4f}",
                         "-" if gclk is None or clk is None or not clk[0] else f"{gclk[0] / clk[0]:.4f}",
                         f"{power * 1e3:.3f}"])
        gates_without = [name for name, cls in self.cls.items() if cls == "clock gates" and name not in behind]
        for gate in gates_without:
            enable = self.pin_activity(gate, "ENA")
            rows.append([gate, 0, "-" if enable is None else f"{enable[1]:.4f}", "-", "0.000"])
        share = 100 * sum(len(v) for v in behind.values()) / len(registers) if registers else 0
        text = rst_table(
            f"{self.name}: clock gates: {sum(len(v) for v in behind.values()):,} of {len(registers):,} registers "
            f"({share:.1f}%) are behind one",
            ["Clock gate", "Registers", "ENA duty", "GCLK/CLK edges", "Registers' mW"], rows,
            "ENA duty is the share of the window with the enable high (activity.tcl); GCLK/CLK is the share "
            "of clock edges that pass. Registers' mW is the power of the registers behind the gate.")
        # ungated groups
        groups = collections.defaultdict(list)
        for name in ungated:
            stem = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
            groups[stem].append(name)
        rows = []
        for stem, names in groups.items():
            domain = self.domain(self.reg_clock[names[0]][1])
            clock_rate = None
            clk = self.pin_activity(names[0], self.clock_pin(names[0]))
            if clk:
                clock_rate = clk[0] / 2
            changes = []
            for name in names:
                for pin, _net in self.netlist.outputs(name):
                    value = self.pin_activity(name, pin)
                    if value is not None and clock_rate:
                        changes.append(value[0] / clock_rate)
            load = sum(changes) / len(changes) if changes else None
            power = sum(self.watts[name] for name in names)
            enabled_rtl = any("DFFE" in name or "SDFFCE" in name or "SDFFE" in name for name in names)
            rows.append((power, [stem, len(names), domain, "-" if load is None else f"{load:.4f}",
                                 "yes" if enabled_rtl else "no", f"{power * 1e3:.3f}"], load))
        rows.sort(key=lambda row: -row[0])
        candidates = [row[1] for row in rows if len(row[1]) and row[1][1] >= 8 and row[2] is not None and row[2] < 0.05]
        ungated_power = sum(row[0] for row in rows)
        text += "\n" + rst_table(
            f"{self.name}: the ungated register groups of most power, whatever their rate",
            ["Register group", "Bits", "Clock", "Output changes per cycle", "Enable in RTL", "mW"],
            [row[1] for row in rows[:8]])
        text += "\n" + rst_table(
            f"{self.name}: ungated register groups of 8 bits or more whose outputs change on under 5% of their "
            f"clock's cycles (candidates for a clock gate), by power",
            ["Register group", "Bits", "Clock", "Output changes per cycle", "Enable in RTL", "mW"],
            candidates[:25],
            f"{len(ungated):,} registers are not behind a clock gate, drawing {ungated_power * 1e3:.3f} mW in "
            f"{len(groups)} groups; {len(candidates)} groups fit the rule, at most 25 of most power listed. Output "
            f"changes per cycle bounds the load rate from below (a load of the same value does not show).")
        return text

    # -- hold pads and repair cells ---------------------------------------------
    def through_buffers_forward(self, net, allowed):
        sinks, cells, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.netlist.loads.get(current, []):
                if instance is not None and self.cls[instance] in allowed and BUFFER.match(self.netlist.instances[instance][0]):
                    cells.append(instance)
                    stack.extend(net for _p, net in self.netlist.outputs(instance))
                else:
                    sinks.append((instance, pin))
        return sinks, cells

    def through_buffers_back(self, net, allowed):
        for _ in range(500):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return (None, f"undriven {net}"), net
            instance, pin = driver
            if instance is not None and self.cls[instance] in allowed and BUFFER.match(self.netlist.instances[instance][0]):
                net = self.netlist.inputs(instance)[0][1]
                continue
            return driver, net
        fail(f"buffer chain behind {net} is longer than 500 cells")

    def launch_registers(self, net, limit=400):
        """Registers (and ports) in the fan-in of a net, through combinational cells."""
        found, stack, seen = set(), [net], set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                continue
            instance, _pin = driver
            if instance is None:
                found.add(("port", current))
                continue
            cls = self.cls[instance]
            if cls in ("registers", "SRAMs", "partitions", "clock gates"):
                found.add(("cell", instance))
                continue
            if cls in ("tie cells (flow copies)",) or self.netlist.instances[instance][0].startswith("TIE"):
                continue
            stack.extend(net for _p, net in self.netlist.inputs(instance))
        return found, bool(stack)

    def leaf_of(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin in ("CLK", "clk"):
            if pin in pins:
                return pins[pin]
        return None

    def hold_table(self, mac_prefix):
        holds = [name for name, cls in self.cls.items() if cls == "hold pads"]
        allowed = {"hold pads", "repair buffers", "port buffers"}
        chains = {}
        for name in holds:
            (driver, _root_net) = self.through_buffers_back(self.netlist.inputs(name)[0][1], allowed)
            out = self.netlist.outputs(name)[0][1]
            sinks, _cells = self.through_buffers_forward(out, allowed)
            chains[name] = (driver, sinks)
        summary = collections.defaultdict(lambda: collections.Counter())
        rates = collections.defaultdict(list)
        leaf_cache = {}
        for name, (driver, sinks) in chains.items():
            kinds = set()
            for instance, pin in sinks:
                if instance is None:
                    kinds.add("output ports")
                elif self.cls[instance] == "SRAMs":
                    kinds.add("SRAM inputs")
                elif self.cls[instance] == "partitions":
                    kinds.add("partition pins")
                elif pin == "SI":
                    kinds.add("scan inputs (SI)")
                else:
                    kinds.add("functional")
            source_port = driver[0] is None
            source = driver[1] if source_port else driver[0]

            def stem(text):
                return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]$", "", text))

            if "SRAM inputs" in kinds:
                pins = sorted({stem(pin) for instance, pin in sinks
                               if instance is not None and self.cls[instance] == "SRAMs"})
                cause = f"SRAM inputs ({', '.join(pins)})"
            elif "scan inputs (SI)" in kinds:
                cause = "scan inputs (SI)"
            elif source_port and re.match(mac_prefix, source):
                cause = f"MAC inputs ({stem(source)})"
            elif source_port:
                cause = f"input ports ({stem(source)})"
            elif self.cls[driver[0]] == "partitions":
                cause = f"partition outputs ({stem(driver[1])})"
            elif "partition pins" in kinds:
                pins = sorted({stem(pin) for instance, pin in sinks
                               if instance is not None and self.cls[instance] == "partitions"})
                cause = f"partition inputs ({', '.join(pins)})"
            elif "output ports" in kinds:
                ports = sorted({stem(pin) for instance, pin in sinks if instance is None})
                cause = f"output ports ({', '.join(ports)})"
            else:
                cause = "other functional inputs"
            # launch and capture leaves
            captures = [instance for instance, pin in sinks
                        if instance is not None and self.cls[instance] in ("registers", "SRAMs")]
            if source_port or self.cls.get(driver[0]) == "partitions":
                launches = set()
            elif self.cls[driver[0]] in ("registers", "SRAMs"):
                launches = {driver[0]}
            else:
                key = driver
                if key not in leaf_cache:
                    net_in = [net for _p, net in self.netlist.inputs(driver[0])]
                    found = set()
                    cut = False
                    for net in net_in:
                        more, truncated = self.launch_registers(net)
                        found |= more
                        cut |= truncated
                    leaf_cache[key] = ({item[1] for item in found if item[0] == "cell"}, cut)
                launches, _cut = leaf_cache[key]
            capture_leaves = {self.leaf_of(c) for c in captures}
            launch_leaves = {self.leaf_of(l) for l in launches}
            if source_port:
                leaf = "launched at a port"
            elif self.cls[driver[0]] == "partitions":
                leaf = "launched in a partition"
            elif not captures and any(instance is None or self.cls[instance] == "partitions"
                                      for instance, _pin in sinks):
                leaf = "captured outside the level"
            elif not captures:
                leaf = "capture behind logic, not traced"
            elif not launches:
                leaf = "no launch register found"
            else:
                if capture_leaves == launch_leaves and len(capture_leaves) == 1:
                    leaf = "same leaf"
                elif capture_leaves & launch_leaves:
                    leaf = "partly same leaf"
                else:
                    leaf = "different leaves"
                capture_domains = {self.domain(self.clock_source(c, self.clock_pin(c))[1]) for c in captures}
                launch_domains = {self.domain(self.clock_source(l, self.clock_pin(l))[1]) for l in launches}
                leaf += f" ({'/'.join(sorted(launch_domains))} to {'/'.join(sorted(capture_domains))})"
            entry = summary[(cause, leaf)]
            entry["count"] += 1
            entry["area"] += self.area(name)
            entry["power"] += self.watts[name]
            value = self.output_rate(name)
            if value is not None:
                rates[(cause, leaf)].append(value)
        rows = []
        by_cause = collections.defaultdict(collections.Counter)
        for (cause, leaf), entry in sorted(summary.items(), key=lambda item: (item[0][0], -item[1]["count"])):
            values = rates[(cause, leaf)]
            rows.append([cause, leaf, f"{entry['count']:,}", f"{entry['area']:,.1f}", f"{entry['power'] * 1e3:.3f}",
                         rate(sum(values) / len(values) if values else None)])
            for key in ("count", "area", "power"):
                by_cause[cause][key] += entry[key]
        total = collections.Counter()
        for entry in summary.values():
            total.update(entry)
        rows.append(["total", "", f"{total['count']:,}", f"{total['area']:,.1f}", f"{total['power'] * 1e3:.3f}", ""])
        return rst_table(f"{self.name}: hold pads by endpoint and by launch and capture clock leaf",
                         ["Endpoint", "Launch and capture", "Pads", "Area (um²)", "mW", "Toggle MHz"], rows,
                         "A pad's chain is followed through the other hold pads and buffers to its endpoints and "
                         "back to its source. Same leaf: launch and capture registers' clock pins are on one net. "
                         "Launch registers behind logic are found through at most 400 nets of its fan-in.")

    def repair_table(self, feedthrough, high_fanout):
        repairs = [name for name, cls in self.cls.items() if cls in ("repair buffers", "repair restructured logic")]
        allowed = {"repair buffers", "port buffers", "hold pads"}
        summary = collections.defaultdict(collections.Counter)
        rates = collections.defaultdict(list)
        roots = {}
        for name in repairs:
            if self.cls[name] == "repair restructured logic":
                cause = "restructured logic (remap)"
            else:
                driver, _ = self.through_buffers_back(self.netlist.inputs(name)[0][1], allowed)
                if driver not in roots:
                    root_net = self.netlist.outputs(driver[0])[0][1] if driver[0] is not None else driver[1]
                    sinks, _cells = self.through_buffers_forward(root_net, allowed)
                    roots[driver] = sinks
                sinks = roots[driver]
                source = driver[1] if driver[0] is None else driver[0]
                sink_names = [instance or pin for instance, pin in sinks]
                if re.match(feedthrough, source) or any(re.match(feedthrough, s) for s in sink_names):
                    cause = "feed-through repeaters"
                elif any(instance is not None and self.cls[instance] == "SRAMs" for instance, _ in sinks):
                    cause = "SRAM input buses"
                elif driver[0] is not None and self.cls[driver[0]] == "SRAMs":
                    cause = "SRAM read data (way multiplexer inputs)"
                elif len(sinks) >= high_fanout:
                    cause = f"high fanout (>= {high_fanout} sinks: enables, resets, selects)"
                elif driver[0] is not None and self.cls[driver[0]] == "partitions" or any(
                        instance is not None and self.cls[instance] == "partitions" for instance, _ in sinks):
                    cause = "partition pins"
                elif driver[0] is None or any(instance is None for instance, _ in sinks):
                    cause = "level ports"
                elif self._near_sram_read(driver[0]):
                    cause = "way multiplexer (logic within 3 cells of SRAM read data)"
                elif any(re.search(r"\.tc_gray\[", s) for s in sink_names):
                    cause = "time count copies (tc_gray registers)"
                elif any(re.search(r"_wdata_(east|west)\[", s) for s in sink_names):
                    cause = "SRAM write-data registers"
                elif any(re.search(r"u_export\.slot\[", s) for s in sink_names):
                    cause = "export FIFO slots"
                elif any(pin == "SI" for _instance, pin in sinks):
                    cause = "register outputs into logic and the next SI"
                else:
                    cause = "other logic (datapath, compares, control)"
            entry = summary[cause]
            entry["count"] += 1
            entry["area"] += self.area(name)
            entry["power"] += self.watts[name]
            value = self.output_rate(name)
            if value is not None:
                rates[cause].append(value)
        rows = []
        total = collections.Counter()
        for cause, entry in sorted(summary.items(), key=lambda item: -item[1]["count"]):
            values = rates[cause]
            rows.append([cause, f"{entry['count']:,}", f"{entry['area']:,.1f}", f"{entry['power'] * 1e3:.3f}",
                         rate(sum(values) / len(values) if values else None)])
            total.update(entry)
        rows.append(["total", f"{total['count']:,}", f"{total['area']:,.1f}", f"{total['power'] * 1e3:.3f}", ""])
        return rst_table(f"{self.name}: repair cells by the net that they drive",
                         ["Net class", "Cells", "Area (um²)", "mW", "Toggle MHz"], rows,
                         "Each repair buffer's tree is followed back to its root driver and forward to its sinks, "
                         "through other repair, port and hold buffers. The first class that fits counts.")

    def _near_sram_read(self, instance, depth=3):
        frontier, seen = {instance}, set()
        for _ in range(depth):
            following = set()
            for name in frontier:
                if name in seen:
                    continue
                seen.add(name)
                for _pin, net in self.netlist.inputs(name):
                    driver = self.netlist.drivers.get(net)
                    if driver is None or driver[0] is None:
                        continue
                    cls = self.cls[driver[0]]
                    if cls == "SRAMs":
                        return True
                    if cls in ("synthesized logic", "repair buffers", "repair restructured logic"):
                        following.add(driver[0])
            frontier = following
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--results", required=True, help="build folder with signoff/CONFIG")
    parser.add_argument("--config", required=True, help="sign-off configuration, e.g. cnla_top_service_tag")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeat)")
    parser.add_argument("--partition-master", default="cnla_port")
    parser.add_argument("--partition-report", help="report.json of the partition's sign-off (top only)")
    parser.add_argument("--sram-counts", help="log of the workload run with the SRAM counters (top only)")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty view (repeat)")
    parser.add_argument("--mac-ports", default=r"mac_|mac\d_", help="regex of the MAC input ports")
    parser.add_argument("--feedthrough", default=r"ft_(in|out)_|u_core\.u_feedthrough\.")
    parser.add_argument("--high-fanout", type=int, default=32)
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        level = Level(args)
        parts = [level.group_table(), level.class_table()]
        if args.sram_counts:
            parts.append(level.sram_tables(args.sram_counts, args.macro_lib))
        parts.append(level.gating_tables())
        parts.append(level.hold_table(args.mac_ports))
        parts.append(level.repair_table(args.feedthrough, args.high_fanout))
    except InputError as error:
        print(f"power_table: ERROR: {error}", file=sys.stderr)
        return 1
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))
    print(f"power_table: {args.config}: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Liberty values against a fresh view"""

import argparse
import collections
import re
import sys


class Unreadable(Exception):
    pass


# Sign-off's tolerance for rebuilt Liberty figures
RELATIVE_LIMIT = 0.01
TIME_FLOOR_PS = 0.5

# Kinds of every attribute that these views hold. A time is in ps and may
# differ by 1% or 0.5 ps, whichever is larger. A capacitance in fF and the
# area may differ by 1%. A text must be the same. Anything else stops the
# comparison, so that a new construct is read before it can pass.
ATTRIBUTE_KINDS = {
    "library": {
        "comment": "text", "delay_model": "text", "simulation": "text", "define": "text",
        "capacitive_load_unit": "text", "leakage_power_unit": "text", "current_unit": "text",
        "pulling_resistance_unit": "text", "time_unit": "text", "voltage_unit": "text",
        "library_features": "text", "input_threshold_pct_rise": "text", "input_threshold_pct_fall": "text",
        "output_threshold_pct_rise": "text", "output_threshold_pct_fall": "text",
        "slew_lower_threshold_pct_rise": "text", "slew_lower_threshold_pct_fall": "text",
        "slew_upper_threshold_pct_rise": "text", "slew_upper_threshold_pct_fall": "text",
        "slew_derate_from_library": "text", "nom_process": "text", "nom_temperature": "text",
        "nom_voltage": "text", "voltage_map": "text",
    },
    "type": {"base_type": "text", "data_type": "text", "bit_width": "text", "bit_from": "text", "bit_to": "text"},
    "cell": {"area": "area", "is_macro_cell": "text", "timing_model_type": "text"},
    "pg_pin": {"pg_type": "text", "voltage_name": "text"},
    "bus": {"bus_type": "text", "direction": "text", "capacitance": "capacitance"},
    "pin": {
        "direction": "text", "clock": "text", "same_signal": "text", "capacitance": "capacitance",
        "rise_capacitance": "capacitance", "fall_capacitance": "capacitance",
        "rise_capacitance_range": "capacitance", "fall_capacitance_range": "capacitance",
        "max_capacitance": "capacitance", "max_transition": "time",
    },
    "timing": {"related_pin": "text", "timing_type": "text", "timing_sense": "text", "when": "text", "sdf_cond": "text"},
}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
AXIS_KINDS = {
    "related_pin_transition": "time",
    "constrained_pin_transition": "time",
    "input_net_transition": "time",
    "total_output_net_capacitance": "capacitance",
}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
UNITS = {"time": "ps", "capacitance": "fF", "area": "um2"}
LIBRARY_UNITS = {"time_unit": "1ps", "capacitive_load_unit": "1, fF"}


# Tokens with their line numbers
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};,:"\\]+|[(){};,:]|\\\n|\S')


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []


def tokens_of(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    found = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token != "\\\n":
            found.append((token, line))
    return found


def parse(path):
    tokens = tokens_of(path)
    root = Group("file", [], 0)
    stack = [root]
    position = 0
    count = len(tokens)

    def expect(index, wanted):
        if index >= count or tokens[index][0] not in wanted:
            seen = tokens[index] if index < count else ("end of file", tokens[-1][1])
            raise Unreadable(f"{path}:{seen[1]}: expected {' or '.join(wanted)}, found {seen[0]!r}")

    while position < count:
        token, line = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}:{line}: unbalanced braces")
            position += 1
            continue
        if not re.fullmatch(r"[A-Za-z_][\w]*", token):
            raise Unreadable(f"{path}:{line}: unread token {token!r}")
        expect(position + 1, (":", "("))
        if tokens[position + 1][0] == ":":
            if position + 3 >= count or tokens[position + 2][0] in "(){};,:":
                raise Unreadable(f"{path}:{line}: attribute {token} has no value")
            expect(position + 3, (";",))
            stack[-1].attributes.append((token, tokens[position + 2][0].strip('"'), line))
            position += 4
            continue
        close = position + 2
        arguments = []
        while close < count and tokens[close][0] != ")":
            if tokens[close][0] != ",":
                if tokens[close][0] in "(){};:":
                    raise Unreadable(f"{path}:{tokens[close][1]}: unread token {tokens[close][0]!r} in {token}(...)")
                arguments.append(tokens[close][0].strip('"'))
            close += 1
        expect(close, (")",))
        expect(close + 1, (";", "{"))
        if tokens[close + 1][0] == ";":
            stack[-1].attributes.append((token, arguments, line))
        else:
            group = Group(token, arguments, line)
            stack[-1].groups.append(group)
            stack.append(group)
        position = close + 2
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are not closed at the end")
    if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes:
        raise Unreadable(f"{path}: expected one library group and nothing beside it")
    return root.groups[0]


def numbers_of(text, path, line):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise Unreadable(f"{path}:{line}: a table value is not a number: {text!r}")


# Each value of a view under a key that names its arc or attribute
class View:
    def __init__(self, path):
        self.path = path
        self.entries = {}
        self.templates = {}
        library = parse(path)
        self.read_attributes(library, "library", ("library",))
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.read_template(group)
            elif group.kind == "type":
                self.read_attributes(group, "type", ("type", *group.arguments))
            elif group.kind == "cell":
                self.read_cell(group)
            else:
                self.refuse(group)
        if not any(key[0] == "cell" for key in self.entries):
            raise Unreadable(f"{path} has no cell")

        # Check the units that the tolerance is given in
        for name, unit in LIBRARY_UNITS.items():
            given = self.entries.get(("library", name), ("text", None, 0))[1]
            if given != unit:
                raise Unreadable(f"{path}: {name} is {given}, where this check reads {unit}")

    def refuse(self, group):
        raise Unreadable(f"{self.path}:{group.line}: group {group.kind} is not read by this check")

    def add(self, key, kind, value, line):
        if key in self.entries:
            raise Unreadable(f"{self.path}:{line}: {describe(key)} is given twice")
        self.entries[key] = (kind, value, line)

    def read_attributes(self, group, context, prefix):
        kinds = ATTRIBUTE_KINDS[context]
        seen = collections.Counter()
        for name, value, line in group.attributes:
            if name not in kinds:
                raise Unreadable(f"{self.path}:{line}: attribute {name} of a {context} group is not read by this check")
            seen[name] += 1
            key = (*prefix, name if seen[name] == 1 else f"{name}#{seen[name]}")
            kind = kinds[name]
            if kind == "text":
                self.add(key, kind, value if isinstance(value, str) else ", ".join(value), line)
            else:
                items = [value] if isinstance(value, str) else value
                self.add(key, kind, [number for item in items for number in numbers_of(item, self.path, line)], line)

    def read_template(self, group):
        if len(group.arguments) != 1:
            raise Unreadable(f"{self.path}:{group.line}: a table template needs one name")
        variables = {}
        indices = {}
        for name, value, line in group.attributes:
            axis = re.fullmatch(r"(variable|index)_([123])", name)
            if not axis:
                raise Unreadable(f"{self.path}:{line}: attribute {name} of a table template is not read by this check")
            if axis.group(1) == "variable":
                if value not in AXIS_KINDS:
                    raise Unreadable(f"{self.path}:{line}: table variable {value} is not read by this check")
                variables[int(axis.group(2))] = value
            else:
                if isinstance(value, str) or len(value) != 1:
                    raise Unreadable(f"{self.path}:{line}: {name} needs one quoted list")
                indices[int(axis.group(2))] = numbers_of(value[0], self.path, line)
        if sorted(variables) != list(range(1, len(variables) + 1)) or sorted(indices) != sorted(variables):
            raise Unreadable(f"{self.path}:{group.line}: template {group.arguments[0]} has variables without indices")
        self.templates[group.arguments[0]] = [(variables[axis], indices[axis]) for axis in sorted(variables)]
        if group.groups:
            self.refuse(group.groups[0])

    def read_cell(self, cell):
        prefix = ("cell", *cell.arguments)
        self.read_attributes(cell, "cell", prefix)
        for group in cell.groups:
            if group.kind == "pg_pin":
                self.read_attributes(group, "pg_pin", (*prefix, "pg_pin", *group.arguments))
                if group.groups:
                    self.refuse(group.groups[0])
            elif group.kind == "pin":
                self.read_pin(group, prefix)
            elif group.kind == "bus":
                self.read_attributes(group, "bus", (*prefix, "bus", *group.arguments))
                for member in group.groups:
                    if member.kind != "pin":
                        self.refuse(member)
                    self.read_pin(member, prefix)
            else:
                self.refuse(group)

    def read_pin(self, pin, prefix):
        if len(pin.arguments) != 1:
            raise Unreadable(f"{self.path}:{pin.line}: a pin group names {len(pin.arguments)} pins")
        name = pin.arguments[0]
        self.read_attributes(pin, "pin", (*prefix, "pin", name))
        arcs = collections.Counter()
        for timing in pin.groups:
            if timing.kind != "timing":
                self.refuse(timing)
            fields = {attribute: value for attribute, value, _ in timing.attributes}
            arc = tuple(fields.get(attribute, "") for attribute in ARC_KEYS)
            arcs[arc] += 1
            arc_key = (*prefix, "arc", name, *arc, arcs[arc])
            self.read_attributes(timing, "timing", arc_key)
            tables = set()
            for table in timing.groups:
                if table.kind not in TABLES:
                    self.refuse(table)
                if table.kind in tables:
                    raise Unreadable(f"{self.path}:{table.line}: arc of {name} has two {table.kind} tables")
                tables.add(table.kind)
                self.read_table(table, (*arc_key, table.kind))

    def read_table(self, table, key):
        if len(table.arguments) != 1:
            raise Unreadable(f"{self.path}:{table.line}: table {table.kind} names no template")
        template = table.arguments[0]
        if template == "scalar":
            axes = []
        elif template in self.templates:
            axes = [list(axis) for axis in self.templates[template]]
        else:
            raise Unreadable(f"{self.path}:{table.line}: table {table.kind} uses the unknown template {template}")
        values = None
        for name, value, line in table.attributes:
            axis = re.fullmatch(r"index_([123])", name)
            if axis and int(axis.group(1)) <= len(axes) and not isinstance(value, str) and len(value) == 1:
                axes[int(axis.group(1)) - 1][1] = numbers_of(value[0], self.path, line)
            elif name == "values" and not isinstance(value, str) and values is None:
                values = [numbers_of(row, self.path, line) for row in value]
            else:
                raise Unreadable(f"{self.path}:{line}: attribute {name} of table {table.kind} is not read by this check")
        if table.groups:
            self.refuse(table.groups[0])
        if values is None:
            raise Unreadable(f"{self.path}:{table.line}: table {table.kind} has no values")
        lengths = [len(index) for _, index in axes]
        if len(lengths) == 0:
            shape_ok = len(values) == 1 and len(values[0]) == 1
        elif len(lengths) == 1:
            shape_ok = len(values) == 1 and len(values[0]) == lengths[0]
        elif len(lengths) == 2:
            shape_ok = len(values) == lengths[0] and all(len(row) == lengths[1] for row in values)
        else:
            shape_ok = False
        if not shape_ok:
            raise Unreadable(f"{self.path}:{table.line}: table {table.kind} does not fit its template {template} "
                             f"({'x'.join(str(length) for length in lengths) or 'scalar'})")
        for number, (variable, index) in enumerate(axes, 1):
            self.add((*key, f"index_{number}"), AXIS_KINDS[variable], index, table.line)
            self.add((*key, f"variable_{number}"), "text", variable, table.line)
        self.add((*key, "values"), "time", values if len(axes) == 2 else values[0], table.line)


def describe(key, position=None):
    if key[0] == "library":
        text = f"library {key[1]}"
    elif key[0] == "type":
        text = f"bus type {key[1]} {key[2]}"
    elif key[2] == "arc":
        pin, related, timing_type, sense, when, sdf_cond, number = key[3:10]
        text = f"arc {pin} {timing_type}"
        if related:
            text += f" from {related}"
        if sense:
            text += f" {sense}"
        if when:
            text += f" when {when}"
        if sdf_cond:
            text += f" early ({sdf_cond})" if sdf_cond == "1'b1" else f" sdf_cond {sdf_cond}"
        if number > 1:
            text += f" #{number}"
        text += "".join(f" {part}" for part in key[10:])
    elif key[2] in ("pin", "bus", "pg_pin"):
        text = f"{key[2]} {key[3]} {' '.join(key[4:])}"
    else:
        text = f"cell {key[1]} {' '.join(key[2:])}"
    if position is not None:
        text += "".join(f"[{index}]" for index in position)
    return text


def flat(value):
    if value and isinstance(value[0], list):
        return [((row, column), number) for row, numbers in enumerate(value) for column, number in enumerate(numbers)]
    return [((index,), number) for index, number in enumerate(value)]


def limit_of(kind, a, b):
    relative = RELATIVE_LIMIT * max(abs(a), abs(b))
    return max(relative, TIME_FLOOR_PS) if kind == "time" else relative


class Comparison:
    def __init__(self, checked, fresh):
        self.missing = sorted(key for key in fresh.entries if key not in checked.entries)
        self.extra = sorted(key for key in checked.entries if key not in fresh.entries)
        self.changed = []
        self.beyond = []
        self.compared = 0
        self.largest = {kind: None for kind in UNITS}
        for key in sorted(checked.entries.keys() & fresh.entries.keys()):
            kind, value, _ = checked.entries[key]
            fresh_kind, fresh_value, _ = fresh.entries[key]
            if kind == "text" or fresh_kind != kind:
                if value != fresh_value or fresh_kind != kind:
                    self.changed.append(f"{describe(key)}: {value!r} against {fresh_value!r} afresh")
                continue
            ours = flat(value)
            theirs = flat(fresh_value)
            if [position for position, _ in ours] != [position for position, _ in theirs]:
                self.changed.append(f"{describe(key)}: {len(ours)} values against {len(theirs)} afresh")
                continue
            for (position, a), (_, b) in zip(ours, theirs):
                self.compared += 1
                difference = abs(a - b)
                limit = limit_of(kind, a, b)
                record = (difference, key, position if len(ours) > 1 else None, a, b, limit, kind)
                if self.largest[kind] is None or difference > self.largest[kind][0]:
                    self.largest[kind] = record
                if difference > limit:
                    self.beyond.append(record)
        self.beyond.sort(key=lambda record: (record[6] != "time", -record[0]))

    @property
    def ok(self):
        return not self.missing and not self.extra and not self.changed and not self.beyond and self.compared > 0

    def structure_details(self):
        return ([f"missing from the hand-off: {describe(key)}" for key in self.missing[:4]]
                + [f"not in the fresh view: {describe(key)}" for key in self.extra[:4]] + self.changed[:4])

    # An arc's tables count as one place, and each place is shown by its worst value
    def beyond_places(self):
        places = collections.Counter(record[1][:10] if record[1][2:3] == ("arc",) else record[1]
                                     for record in self.beyond)
        return places

    def value_details(self, count=6):
        places = self.beyond_places()
        shown = set()
        details = []
        for difference, key, position, a, b, limit, kind in self.beyond:
            place = key[:10] if key[2:3] == ("arc",) else key
            if place in shown:
                continue
            shown.add(place)
            details.append(f"{describe(key, position)}: {a:g} against {b:g} afresh, {difference:.3f} {UNITS[kind]} "
                           f"apart (limit {limit:.3f} {UNITS[kind]}), {places[place]} of its values beyond")
            if len(details) == count:
                break
        return details

    def largest_text(self):
        parts = []
        for kind, record in self.largest.items():
            if record is None:
                continue
            where = f" at {describe(record[1], record[2])}" if record[0] > 0 else ""
            parts.append(f"largest {kind} difference {record[0]:.3f} {UNITS[kind]}{where}")
        return ", ".join(parts) or "no values"


def compare(checked_path, fresh_path):
    return Comparison(View(checked_path), View(fresh_path))


# Shift one entry of one table, to see the comparison fail on it
def shift(source, target, pin, timing_type, table, amount):
    with open(source, encoding="utf-8") as stream:
        lines = stream.readlines()
    state = "pin"
    for number, line in enumerate(lines):
        stripped = line.strip()
        if state == "pin" and stripped == f'pin("{pin}") {{':
            state = "timing"
        elif state != "pin" and stripped.startswith("pin("):
            break
        elif state == "timing" and stripped == f"timing_type : {timing_type};":
            state = "table"
        elif state == "table" and stripped.startswith(f"{table}("):
            state = "values"
        elif state == "values" and stripped.startswith('values("'):
            head, first, rest = re.match(r'(\s*values\(")([-0-9.eE+]+)(.*)', line, re.S).groups()
            lines[number] = f"{head}{float(first) + amount:g}{rest}"
            with open(target, "w", encoding="utf-8") as stream:
                stream.writelines(lines)
            print(f"liberty_values: {target} has arc {pin} {timing_type} {table}[0][0] "
                  f"at {float(first) + amount:g} in place of {first}")
            return
    raise SystemExit(f"liberty_values: {source} has no {table} table of a {timing_type} arc of pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare", help="hold a hand-off Liberty to a fresh view")
    compare_command.add_argument("checked")
    compare_command.add_argument("fresh")
    shift_command = commands.add_parser("shift", help="copy a Liberty with one table entry moved")
    shift_command.add_argument("source")
    shift_command.add_argument("target")
    shift_command.add_argument("--pin", required=True)
    shift_command.add_argument("--timing-type", required=True)
    shift_command.add_argument("--table", required=True)
    shift_command.add_argument("--by", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    if arguments.command == "shift":
        shift(arguments.source, arguments.target, arguments.pin, arguments.timing_type, arguments.table, arguments.by)
        return
    print(f"liberty_values: {arguments.checked} against {arguments.fresh}")
    try:
        result = compare(arguments.checked, arguments.fresh)
    except Unreadable as error:
        print(f"FAIL {error}")
        sys.exit(1)
    report(result)
    sys.exit(0 if result.ok else 1)


def report(result, verdict=None):
    verdict = verdict or plain_verdict
    verdict(not result.missing and not result.extra and not result.changed,
            f"the same arcs, tables and attributes: {len(result.missing)} missing, {len(result.extra)} extra, "
            f"{len(result.changed)} differ", result.structure_details())
    verdict(not result.beyond and result.compared > 0,
            f"{result.compared} values within 1% or 0.5 ps, {len(result.beyond)} beyond "
            f"(arcs or attributes with one beyond: {len(result.beyond_places())}), {result.largest_text()}",
            result.value_details())


def plain_verdict(ok, text, details=()):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        for line in details:
            print(f"  {line}")


if __name__ == "__main__":
    main()

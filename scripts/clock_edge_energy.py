# Clock edge energy from Liberty

import argparse
import gzip
import itertools
import re
import sys
from bisect import bisect_right


def give_up(text):
    print(f"Error: clock edge energy: {text}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


# Liberty groups and attributes

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, start):
    """Parse the body of a group from just after its '{' to its '}'."""
    group = {"attributes": {}, "groups": []}
    position = start
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2].strip('"')
            group["attributes"][name] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return group, position


SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def library_units(text, path):
    """Return the library's time, capacitance and energy units in seconds, farads and joules."""
    time = re.search(r'time_unit\s*:\s*"?(\d+)\s*([fpnum]?)s"?', text)
    voltage = re.search(r'voltage_unit\s*:\s*"?(\d+)\s*([fpnum]?)V"?', text)
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)f\s*\)', text)
    if not (time and voltage and capacitance):
        give_up(f"{path} does not give its time, voltage and capacitance units")
    time_unit = float(time.group(1)) * SCALE[time.group(2)]
    volt = float(voltage.group(1)) * SCALE[voltage.group(2)]
    farad = float(capacitance.group(1)) * SCALE[capacitance.group(2)]
    return time_unit, farad, farad * volt * volt


def cell_blocks(text, names):
    """Cut the named cells' groups out of a library's text."""
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        if match.group(1) not in names:
            continue
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        blocks[match.group(1)] = text[match.end():position - 1]
    return blocks


def templates(text):
    """Map each power template to its variables in index order."""
    found = {}
    for match in re.finditer(r'(?:power_lut_template|lu_table_template)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        variables = re.findall(r'variable_(\d)\s*:\s*(\w+)', match.group(2))
        found[match.group(1)] = [name for _, name in sorted(variables)]
    return found


# Boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, state):
    kind = node[0]
    if kind == "var":
        return state[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], state)
    left = evaluate(node[1], state)
    right = evaluate(node[2], state)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# Table lookup

def axis_position(axis, value):
    """Return the lower index and fraction, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    values = table["values"]
    if not table["axes"]:
        return values[0][0]
    coordinates = [slew if name == "input_transition_time" else load for name in table["names"]]
    row, row_fraction = axis_position(table["axes"][0], coordinates[0])
    if len(table["axes"]) == 1:
        line = values[0] if len(values) == 1 else [line[0] for line in values]
        if len(line) == 1:
            return line[0]
        return line[row] + row_fraction * (line[row + 1] - line[row])
    column, column_fraction = axis_position(table["axes"][1], coordinates[1])
    low = values[row][column] + column_fraction * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_fraction * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_fraction * (high - low)


def read_table(group, template_names):
    axes = []
    for key in ("index_1", "index_2"):
        if key in group["attributes"]:
            axes.append([float(item) for item in group["attributes"][key][0].split(",")])
    values = [[float(item) for item in line.split(",")] for line in group["attributes"]["values"]]
    names = template_names.get(group["arguments"][0], []) if group["arguments"] else []
    if len(names) < len(axes):
        names = ["input_transition_time", "total_output_net_capacitance"][:len(axes)]
    return {"axes": axes, "values": values, "names": names}


# Cell views

class Cell:
    def __init__(self, name, body, template_names):
        root, _ = parse_group(TOKEN.findall(body), 0)
        self.name = name
        self.pins = {}
        self.next_state = None
        self.state_variable = None
        for group in root["groups"]:
            if group["type"] == "pin":
                self.pins[group["arguments"][0]] = group
            elif group["type"] == "ff":
                self.state_variable = group["arguments"][0]
                self.next_state = parse_function(group["attributes"]["next_state"])
        self.enable_pin = next((name for name, pin in self.pins.items()
                                if pin["attributes"].get("clock_gate_enable_pin") == "true"), None)
        self.stored_pins = [name for name, pin in self.pins.items()
                            if pin["attributes"].get("function", "").strip() == self.state_variable]
        self.tables = template_names

    def power_groups(self, pin, related):
        """Yield the internal power groups of a pin, those of one related pin only when given."""
        if pin not in self.pins:
            give_up(f"{self.name} has no pin {pin}")
        for group in self.pins[pin]["groups"]:
            if group["type"] != "internal_power":
                continue
            if related is not None and group["attributes"].get("related_pin") != related:
                continue
            when = group["attributes"].get("when")
            tables = {child["type"]: read_table(child, self.tables) for child in group["groups"]
                      if child["type"] in ("rise_power", "fall_power")}
            yield (parse_function(when) if when else None,
                   group["attributes"].get("related_pg_pin", ""), tables)


# State weights

def state_weights(names, constants, condition):
    """Weigh every assignment of the names: constants fixed, the rest even, kept where condition holds."""
    names = sorted(names)
    weights = []
    for bits in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, bits))
        if any(state[name] != value for name, value in constants.items() if name in state):
            continue
        if condition(state):
            weights.append(state)
    if not weights:
        return []
    share = 1.0 / len(weights)
    return [(state, share) for state in weights]


def still_condition(cell):
    """Hold the stored value at the next state, and a clock gate's enable high."""
    def condition(state):
        if cell.next_state is not None:
            following = evaluate(cell.next_state, state)
            if any(state[pin] != following for pin in cell.stored_pins if pin in state):
                return False
        if cell.enable_pin and cell.enable_pin in state and not state[cell.enable_pin]:
            return False
        return True
    return condition


def pin_energy(cell, pin, related, slews, load, constants, condition):
    """Return a pin's rise and fall energy, each group weighted by the chance of its state."""
    groups = list(cell.power_groups(pin, related))
    names = set()
    for when, _, _ in groups:
        if when is not None:
            names |= variables(when)
    if cell.next_state is not None:
        names |= variables(cell.next_state) | set(cell.stored_pins)
    states = state_weights(names, constants, condition)
    if not states:
        give_up(f"{cell.name}/{pin} has no state that the constants and the still data allow")
    chance = []
    for when, supply, _ in groups:
        chance.append(sum(weight for state, weight in states if when is None or evaluate(when, state)))

    # Normalize an output's groups per supply pin, as each transition takes one of them
    if related is not None:
        totals = {}
        for (_, supply, _), share in zip(groups, chance):
            totals[supply] = totals.get(supply, 0.0) + share
        chance = [share / totals[supply] if totals[supply] else 0.0
                  for (_, supply, _), share in zip(groups, chance)]
    energy = {}
    for edge, slew in slews.items():
        energy[edge] = sum(share * lookup(tables[f"{edge}_power"], slew, load)
                           for (_, _, tables), share in zip(groups, chance)
                           if f"{edge}_power" in tables)
    return energy


def main():
    parser = argparse.ArgumentParser(description="Clock edge energy of the clocked cells from their Liberty views")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the clocked pins that the timer wrote
    rows = []
    with open(arguments.cells) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                give_up(f"{arguments.cells} has a line of {len(fields)} fields: {line.strip()}")
            rows.append(fields)
    print(f"Liberty: {len(rows)} clocked cells")

    # Read the views of the cells in use
    wanted = {}
    for fields in rows:
        wanted.setdefault(fields[9], set()).add(fields[2])
    cells = {}
    for path, names in sorted(wanted.items()):
        text = read_text(path)
        template_names = templates(text)
        units = library_units(text, path)
        blocks = cell_blocks(text, names)
        for name in names:
            if name not in blocks:
                give_up(f"{path} has no cell {name}")
            cells[name] = (Cell(name, blocks[name], template_names), units)
        print(f"Liberty: {len(names)} cells from {path}")

    # Take each cell's energy on the rising edge with the data still, and over
    # the whole cycle in the states that the power engine weighs
    with open(arguments.out, "w") as stream:
        for instance, kind, master, clock_pin, rise_slew, fall_slew, output_pin, load, held, _ in rows:
            cell, (time_unit, farad, joule) = cells[master]
            constants = {}
            if held != "-":
                for item in held.split(","):
                    name, value = item.split("=")
                    constants[name] = value == "1"
            slews = {"rise": float(rise_slew) / time_unit, "fall": float(fall_slew) / time_unit}
            load = float(load) / farad
            still = still_condition(cell)
            every = lambda state: True
            edge = pin_energy(cell, clock_pin, None, slews, 0.0, constants, still)["rise"]
            cycle = pin_energy(cell, clock_pin, None, slews, 0.0, constants, every)
            if output_pin != "-":
                edge += pin_energy(cell, output_pin, clock_pin, slews, load, constants, still)["rise"]
                output = pin_energy(cell, output_pin, clock_pin, slews, load, constants, every)
                cycle = {key: cycle[key] + output[key] for key in cycle}
            stream.write(f"{instance}\t{kind}\t{edge * joule:.6e}\t{cycle['rise'] * joule:.6e}\t{cycle['fall'] * joule:.6e}\n")
    print(f"Liberty: wrote {arguments.out}")


if __name__ == "__main__":
    main()

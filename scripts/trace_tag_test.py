#!/usr/bin/env python3
"""Tag test in a partition netlist"""

import argparse
import gzip
import re
import sys
from collections import defaultdict, deque

# Bytes 12 and 13 of beat 0, as beat register bits
TAG_BITS = list(range(96, 112))
BEAT_REGISTER = r"u_beat_reg.beat_data[{}]"
PATTERNS = 1 << len(TAG_BITS)
MASK = (1 << PATTERNS) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> (inputs, {output: function})"""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            inputs, outputs = [], {}
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = None if function is None else function.group(1)
            cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(text):
    """Liberty function -> Python expression over pins, on integer truth tables"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^|&']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # OR of XORs of ANDs of negated terms
    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(MASK ^ " + parse_not() + ")"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(text)
            term = inner
        elif token == "0":
            term = "0"
        elif token == "1":
            term = "MASK"
        else:
            term = "v['%s']" % token
        while peek() == "'":
            take()
            term = "(MASK ^ " + term + ")"
        return term

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return compile(expression, text, "eval")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and port directions"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            ports[name.strip()] = match.group(1)
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns.append((match.group(1), match.group(2)))
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, assigns, ports


def main():
    parser = argparse.ArgumentParser(description="find the nets that carry the tag test and its complement")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", type=int, required=True, help="beat-0 registers that must depend on the test")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    instances, assigns, ports = read_netlist(options.netlist)
    print(f"trace: {len(instances)} instances, {len(cells)} library cells")

    # Drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in cells:
            print(f"trace: cell {cell} of {name} has no Liberty view")
            sys.exit(1)
        inputs, outputs, _ = cells[cell]
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driver[net] = (index, pin)
            elif pin in inputs:
                loads[net].append((index, pin))

    # Truth tables of the tag bits over all 65,536 values of bytes 12 and 13
    tables = {}
    bit_value = {}
    for position, bit in enumerate(TAG_BITS):
        value = 0
        for pattern in range(PATTERNS):
            if (pattern >> position) & 1:
                value |= 1 << pattern
        bit_value[bit] = value
    by_name = {name: index for index, (_, name, _) in enumerate(instances)}
    for bit in TAG_BITS:
        register = [name for name in by_name if name.startswith(BEAT_REGISTER.format(bit) + "$")]
        if len(register) != 1:
            print(f"trace: beat register of bit {bit} not found")
            sys.exit(1)
        _, _, pins = instances[by_name[register[0]]]
        tables[pins["QN"]] = MASK ^ bit_value[bit]
    for index, (cell, name, pins) in enumerate(instances):
        if cell.startswith("TIELO"):
            tables[pins["L"]] = 0
        elif cell.startswith("TIEHI"):
            tables[pins["H"]] = MASK

    def value_of(bits12, bits13):
        return (bits13 << 8) | bits12

    customer = 1 << value_of(0x81, 0x00)
    service = 1 << value_of(0x88, 0xA8)

    # Evaluate every gate whose inputs all lie on the tag bits
    compiled = {}
    queue = deque(tables)
    pending = set()
    while queue:
        net = queue.popleft()
        for index, _ in loads[net]:
            cell, name, pins = instances[index]
            inputs, outputs, sequential = cells[cell]
            if sequential:
                continue
            if not all(pins.get(pin) in tables for pin in inputs if pins.get(pin)):
                continue
            values = {pin: tables[pins[pin]] for pin in inputs if pins.get(pin)}
            for pin, function in outputs.items():
                out_net = pins.get(pin)
                if not out_net or out_net in tables or function is None:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                tables[out_net] = eval(compiled[key], {"MASK": MASK}, {"v": values}) & MASK
                queue.append(out_net)

    carriers = {}
    for net, table in tables.items():
        if table == customer:
            carriers[net] = "test"
        elif table == MASK ^ customer:
            carriers[net] = "complement"
    print(f"trace: {len(tables)} nets are functions of bytes 12 and 13 alone, {len(carriers)} carry the test")

    # Registers whose next state depends on a carrier
    dependent = set()
    for net in carriers:
        seen = {net}
        work = [net]
        while work:
            current = work.pop()
            for index, pin in loads[current]:
                cell, name, pins = instances[index]
                inputs, outputs, sequential = cells[cell]
                if sequential:
                    if pin in ("D",):
                        dependent.add(name)
                    continue
                for out_pin in outputs:
                    out_net = pins.get(out_pin)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        work.append(out_net)
    names = sorted(dependent)
    print(f"trace: {len(names)} registers depend on the test")
    groups = defaultdict(int)
    for name in names:
        groups[re.sub(r"\[\d+\].*|\$.*", "", name)] += 1
    for group, count in sorted(groups.items()):
        print(f"trace:   {group}: {count}")

    # Roots: carriers not driven by a buffer or inverter of another carrier
    roots = []
    for net, polarity in sorted(carriers.items()):
        index, pin = driver[net]
        cell, name, pins = instances[index]
        inputs, _, _ = cells[cell]
        fed = [pins.get(input_pin) for input_pin in inputs if pins.get(input_pin)]
        if len(fed) == 1 and fed[0] in carriers:
            continue
        roots.append((net, polarity, name, cell, pin, len(loads[net])))
    # Products of tag-bit literals that the patch can share, such as the high nibble of byte 12
    products = []
    for net, table in sorted(tables.items()):
        literals = []
        cube = MASK
        for bit in TAG_BITS:
            if table & (MASK ^ bit_value[bit]) == 0:
                literals.append(f"b{bit}")
                cube &= bit_value[bit]
            elif table & bit_value[bit] == 0:
                literals.append(f"~b{bit}")
                cube &= MASK ^ bit_value[bit]
        if literals and cube == table:
            products.append((net, " ".join(literals)))

    with open(options.out, "w") as stream:
        stream.write("kind\tnet\tpolarity_or_literals\tdriver\tcell\tpin\tloads\n")
        for row in roots:
            stream.write("root\t" + "\t".join(str(item) for item in row) + "\n")
        for net, literals in products:
            stream.write(f"product\t{net}\t{literals}\t\t\t\t{len(loads[net])}\n")
    for row in roots:
        print("trace: root %s (%s) driven by %s (%s/%s), %d loads" % row)
    tree = len(carriers) - len(roots)
    print(f"trace: {len(roots)} roots, {tree} nets behind buffers or inverters, "
          f"a 0x88A8 compare changes {bin(service).count('1')} pattern")

    status = 0
    if len(names) != options.registers:
        print(f"FAIL: {len(names)} registers depend on the test, {options.registers} expected")
        status = 1
    if not roots:
        print("FAIL: no net carries the tag test")
        status = 1
    if status == 0:
        print(f"PASS: {len(roots)} roots carry the test to {len(names)} registers")
    sys.exit(status)


if __name__ == "__main__":
    main()

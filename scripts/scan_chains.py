#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=]")
CHAIN_LINE = re.compile(r"^Scan: chain (\d+) on (\S+), (\d+) flops")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}

    def bits(self, name, select=None):
        if select is not None:
            if isinstance(select, tuple):
                high, low = select
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{select}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            sys.exit(f"Chains: {self.path}: expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def name(self):
        token = self.take()
        return token.rstrip() if token.startswith("\\") else token

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token or token.isdigit():
            self.take()
            return ["<constant>"]
        name = self.name()
        select = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                select = (high, self.number())
            else:
                select = high
            self.take("]")
        return module.bits(name, select)

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token.rstrip())
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if bus is not None:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for target_bit, source_bit in zip(target, source):
                    module.instances.append(Instance("assign", f"assign {target_bit}", {"A": [source_bit], "Y": [target_bit]}))
            else:
                cell = token
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def kind_of(cell):
    if cell == "assign" or re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("SDF"):
        return "other scan cell"
    if re.match(r"D[HL]Lx", cell):
        return "latch"
    return "other"


def index_loads(module):
    for position, instance in enumerate(module.instances):
        for pin, bits in instance.pins.items():
            for bit_index, net in enumerate(bits):
                module.loads.setdefault(net, []).append((position, pin, bit_index))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        self.visited = {name: set() for name in modules}
        for module in modules.values():
            index_loads(module)

    def next_stop(self, module, net):
        # Follow buffers, inverters and lockup latches to the next scan input,
        # or else to a scan output port
        stops = []
        ends = []
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            current, inverted, latches = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out") and module.directions.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                ends.append(("port", current, inverted, latches))
            for position, pin, bit_index in module.loads.get(current, []):
                instance = module.instances[position]
                kind = kind_of(instance.cell)
                if kind in ("buffer", "inverter") and pin == "A" and instance.pins.get("Y"):
                    queue.append((instance.pins["Y"][0], inverted ^ (kind == "inverter"), latches))
                elif kind == "latch" and pin == "D" and instance.pins.get("Q"):
                    queue.append((instance.pins["Q"][0], inverted, latches + 1))
                elif kind == "flop" and pin == "SI":
                    stops.append(("flop", instance, inverted, latches))
                elif kind == "other scan cell" and pin == "SI":
                    sys.exit(f"Chains: {module.name}: {instance.name} ({instance.cell}) is a scan cell of another kind")
                elif instance.cell in self.modules and pin == "scan_in":
                    stops.append(("child", (instance, pin, bit_index), inverted, latches))
        return stops or ends

    def trace(self, module_name, port_bit):
        # Walk one chain from an input bit to the output bit it reaches
        key = (module_name, port_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = port_bit
        own = 0
        inverted = 0
        latches = 0
        parts = []
        flops = []
        while True:
            stops = self.next_stop(module, net)
            if not stops:
                sys.exit(f"Chains: {module_name}: chain from {port_bit} ends at net {net} after {own} flip-flops")
            if len(stops) > 1:
                names = ", ".join(stop[1].name if stop[0] == "flop" else str(stop[1]) for stop in stops[:4])
                sys.exit(f"Chains: {module_name}: chain from {port_bit} forks at net {net} ({names})")
            kind, where, path_inverted, path_latches = stops[0]
            inverted ^= path_inverted
            latches += path_latches
            if kind == "port":
                result = {"out": where, "own": own, "flops": flops, "inverted": inverted,
                          "latches": latches, "parts": parts}
                self.cache[key] = result
                return result
            if kind == "flop":
                if not where.pins.get("QN"):
                    sys.exit(f"Chains: {module_name}: {where.name} has no QN connection")
                if where.name in self.visited[module_name]:
                    sys.exit(f"Chains: {module_name}: {where.name} is reached twice, from {port_bit} and before")
                self.visited[module_name].add(where.name)
                own += 1
                inverted ^= 1
                flops.append(where.name)
                net = where.pins["QN"][0]
                continue
            instance, pin, bit_index = where
            child = self.modules[instance.cell]
            child_bit = child.bits(pin)[bit_index]
            inner = self.trace(instance.cell, child_bit)
            inverted ^= inner["inverted"]
            latches += inner["latches"]
            parts.append((instance.name, instance.cell, child_bit, inner))
            out_base = re.sub(r"\[\d+\]$", "", inner["out"])
            out_position = child.bits(out_base).index(inner["out"])
            if out_base not in instance.pins:
                sys.exit(f"Chains: {module_name}: {instance.name}.{out_base} is not connected")
            net = instance.pins[out_base][out_position]


def total_length(result):
    return result["own"] + sum(total_length(part[3]) for part in result["parts"])


def read_log(path):
    chains = {}
    for line in open(path):
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def bit_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them with the flow's log")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--top", required=True, help="module whose scan_in ports start the chains")
    parser.add_argument("--log", action="append", default=[], metavar="MODULE=LOG", help="the flow's log with the module's chain lines")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    parser.add_argument("--table", required=True, help="text table to write")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which no chain takes")
    arguments = parser.parse_args()
    if os.path.exists(arguments.package):
        os.remove(arguments.package)

    # Read every netlist
    modules = {}
    for path in arguments.netlist:
        found = Parser(open(path).read(), path).modules()
        print(f"Chains: read {path}: {', '.join(f'{name} ({len(module.instances)} cells)' for name, module in found.items())}")
        for name, module in found.items():
            modules.setdefault(name, module)
    if arguments.top not in modules:
        sys.exit(f"Chains: no module {arguments.top} in {', '.join(arguments.netlist)}")

    logs = {}
    for entry in arguments.log:
        name, path = entry.split("=", 1)
        logs[name] = read_log(path)
        if not logs[name]:
            sys.exit(f"Chains: no chain lines in {path}")
        print(f"Chains: {path} lists {len(logs[name])} chains of {name}")

    # Trace from every scan input of the top
    tracer = Tracer(modules)
    top = modules[arguments.top]
    if "scan_in" not in top.directions:
        sys.exit(f"Chains: {arguments.top} has no scan_in port")
    inputs = sorted(top.bits("scan_in"), key=bit_number)
    results = []
    for bit in inputs:
        result = tracer.trace(arguments.top, bit)
        results.append((bit_number(bit), result))

    # Hold each chain to its own output and to the flow's log
    failures = 0
    rows = []
    chained = {name: set() for name in modules}
    for chain, result in results:
        length = total_length(result)
        problems = []
        if result["out"] != f"scan_out[{chain}]":
            problems.append(f"ends at {result['out']}")
        segments = [(arguments.top, chain, result["own"], "")]
        for instance_name, cell, child_bit, inner in result["parts"]:
            segments.append((cell, bit_number(child_bit), total_length(inner), instance_name))
        for name, number, count, where in segments:
            if count == 0 and not where:
                continue
            if name not in logs:
                problems.append(f"no log given for {name}")
                continue
            logged = logs[name].get(number)
            if logged is None:
                problems.append(f"{name} chain {number} is not in its log")
            elif logged[1] != count:
                problems.append(f"{name} chain {number} has {count} flip-flops, its log {logged[1]}")
        for name in logs:
            if name == arguments.top and result["own"] == 0 and chain in logs[name]:
                problems.append(f"{name} chain {chain} is in its log but has no flip-flops here")
        chained[arguments.top].update(result["flops"])
        for instance_name, cell, child_bit, inner in result["parts"]:
            chained[cell].update(inner["flops"])
        clocks = sorted({logs[name][number][0] for name, number, count, where in segments
                         if name in logs and number in logs[name] and (count or where)})
        through = ",".join(f"{where}:{bit_number(bit)}" for where, cell, bit, inner in result["parts"]) or "own"
        verdict = "matches the log" if not problems else "; ".join(problems)
        print(f"Chains: chain {chain}: {length} flip-flops through {through}, "
              f"output {'inverted' if result['inverted'] else 'true'}, {result['latches']} latches, "
              f"log {'/'.join(clocks) or 'none'}: {verdict}")
        if problems:
            failures += 1
        rows.append((chain, length, result["inverted"], result["latches"], "/".join(clocks) or "-", through))

    # Every scan flip-flop must sit on a chain
    for name, module in modules.items():
        if name != arguments.top and not any(part[1] == name for _, result in results for part in result["parts"]):
            continue
        # Spare flip-flops stay off the chains, their inputs tied low
        scan_flops = {instance.name for instance in module.instances
                      if kind_of(instance.cell) == "flop" and not instance.name.startswith(arguments.spare_prefix)}
        loose = scan_flops - chained[name]
        print(f"Chains: {name}: {len(scan_flops)} scan flip-flops, {len(loose)} on no chain")
        if loose:
            failures += 1
            for flop in sorted(loose)[:5]:
                print(f"Chains: {name}: {flop} is on no chain")

    with open(arguments.table, "w") as table:
        table.write("chain length inverted latches clock path\n")
        for row in rows:
            table.write(" ".join(str(value) for value in row) + "\n")
    if failures:
        print(f"Chains: wrote {arguments.table}, no package")
        print(f"Chains: FAIL, {failures} problem(s)")
        sys.exit(1)

    # Hand the chains to the bench only when all of them hold
    with open(arguments.package, "w") as package:
        package.write("// Scan chains as traced\n\npackage scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(rows)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(row[1]) for row in rows)}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(str(row[2]) for row in rows)}}};\n")
        package.write(f"  localparam string NETLIST = \"{' '.join(arguments.netlist)}\";\n\nendpackage\n")
    print(f"Chains: wrote {arguments.package} and {arguments.table}")
    print(f"Chains: {len(rows)} chains traced, every length matches the flow's log")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells of a level by class, stage by stage"""

import argparse
import collections
import os
import re
import sys
import textwrap

STAGES = [
    ("1_floorplan", "Floorplan"),
    ("3_place", "Placement"),
    ("4_cts", "Clock tree"),
    ("5_route", "Routing"),
    ("5_eco", "ECO"),
    ("6_final", "Final"),
]

# Classes of the placed total, then the physical cells and macros kept apart
PLACED = [
    ("logic", "Synthesized logic"),
    ("flop", "Flip-flops"),
    ("clock_gate", "Clock gates"),
    ("tie", "Tie cells"),
    ("clock", "Clock tree"),
    ("repair", "Timing repair"),
    ("hold", "Hold pads"),
    ("port", "Port buffers"),
    ("spare", "Spares"),
    ("tap", "Taps and end caps"),
]
APART = [
    ("decap", "Decoupling cells"),
    ("filler", "Fillers"),
    ("macro", "Macros"),
]

TITLES = dict(PLACED + APART + [("unclassified", "Unclassified")])

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)")

# Cells that the layout adds, by instance name and master
# The names are those of release 1.1's build and of the spare and decap
# prefixes. A cell that matches no rule stops the count, so that a new kind
# of cell gets a rule of its own rather than joining a class unseen.
LAYOUT_RULES = [
    ("filler", r"FILLER_[\d_]+", r"FILLER\w*", "fillers"),
    ("tap", r"TAP_TAPCELL_ROW_[\d_]+", r"TAPCELL_\w+", "well taps"),
    ("tap", r"PHY_EDGE_ROW_\w+", r"TAPCELL_\w+", "end caps"),
    ("clock", r"clkbuf_\w+", r"BUFx\w+", "clock tree buffers"),
    ("clock", r"clock_macro_buffer_\d+", r"BUFx\w+", "SRAM clock pin buffers"),
    ("clock", r"scan_clk_delay(_eco)?\d+", r"HB\w+", "scan_clk delays at the partitions"),
    # A few repair buffers carry hold buffer masters (HB) from the clock tree
    # stage on, where hold repair may use those cells
    ("repair", r"rebuffer\d+", r"(BUF|INV|CKINVDC|HB\d+)x\w+", "repair buffers and inverters"),
    ("repair", r"load_slew\d+", r"BUFx\w+", "slew and load buffers"),
    ("repair", r"max_length\d+", r"BUFx\w+", "long wire buffers"),
    ("repair", r"remap\d+", r"\w+", "gates of rebuilt logic"),
    ("hold", r"hold\d+", r"(HB\d+|BUF)x\w+", "hold buffers"),
    ("port", r"input\d+", r"BUFx\w+", "input port buffers"),
    ("port", r"output\d+", r"BUFx\w+", "output port buffers"),
    ("port", r"scan_out_\d+_buffer", r"BUFx\w+", "scan output buffers of the stitch"),
    ("tie", r".+_\d+", r"TIE(HI|LO)x\w+", "tie cells split off by repair"),
]

LISTED = 200


class Failure(Exception):
    pass


def say(text):
    print(f"Growth: {text}", flush=True)


def count(number):
    return f"{number:,}"


# Synthesized netlist: every cell of one module, name to master
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|[^\s\w]")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam"}


def read_netlist(path, level):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text) + [None]
    position = 0

    def take():
        nonlocal position
        if tokens[position] is None:
            raise Failure(f"{path}: the netlist ends inside a statement")
        position += 1
        return tokens[position - 1]

    def skip_to(end):
        while take() != end:
            pass

    def skip_group():
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(take(), 0)
            if depth == 0:
                return

    modules = {}
    cells = None
    while tokens[position] is not None:
        token = take()
        if token == "module":
            cells = modules.setdefault(take(), {})
            skip_to(";")
        elif token == "endmodule":
            cells = None
        elif cells is None:
            raise Failure(f"{path}: {token!r} outside a module")
        elif token in DECLARATIONS:
            skip_to(";")
        elif IDENTIFIER.fullmatch(token):
            if tokens[position] == "#":
                take()
                skip_group()
            name = take()
            if not IDENTIFIER.fullmatch(name) or tokens[position] != "(":
                raise Failure(f"{path}: cell {token} has no instance name and pin list, found {name!r}")
            skip_group()
            if take() != ";":
                raise Failure(f"{path}: cell {token} {name} does not end in a semicolon")
            name = name[1:] if name.startswith("\\") else name
            if name in cells:
                raise Failure(f"{path}: {name} is named twice")
            cells[name] = token
        else:
            raise Failure(f"{path}: unexpected {token!r}")
    if level not in modules:
        raise Failure(f"{path} has no module {level}")
    if not modules[level]:
        raise Failure(f"{path}: module {level} has no cells")
    return modules[level]


# DEF components, name to master, read up to the end of their section
def read_components(path, level):
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    design = None
    declared = None
    components = {}
    statement = []
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Failure(f"{path}:{number}: unread COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Failure(f"{path}:{number}: the last component has no semicolon")
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise Failure(f"{path}:{number}: unread component {' '.join(statement[:4])}")
            name = re.sub(r"\\(.)", r"\1", statement[1])
            if name in components:
                raise Failure(f"{path}:{number}: component {name} is listed twice")
            components[name] = statement[2]
            statement = []
        else:
            raise Failure(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if design != level:
        raise Failure(f"{path} holds design {design}, not {level}")
    if len(components) != declared:
        raise Failure(f"{path} declares {declared} components and lists {len(components)}")
    return components, declared


def synthesized_class(master):
    if not STANDARD_CELL.fullmatch(master):
        return "macro"
    if re.match(r"(DFF|SDF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


class Classifier:
    def __init__(self, synthesized, spare_prefix, decap_prefix):
        self.synthesized = synthesized
        self.rules = [
            ("spare", re.compile(re.escape(spare_prefix) + r"\d+_\w+"), STANDARD_CELL, "spare cells"),
            ("decap", re.compile(re.escape(decap_prefix) + r"\d+"), re.compile(r"DECAPx\w+"), "decoupling cells"),
        ]
        self.rules += [(kind, re.compile(name), re.compile(master), what) for kind, name, master, what in LAYOUT_RULES]

    # Return the class and the rule that takes a cell, or None
    # A synthesized cell keeps its class as long as its master stays of that class.
    def classify(self, name, master):
        if name in self.synthesized:
            kind = synthesized_class(self.synthesized[name])
            if kind == "macro" and master != self.synthesized[name]:
                return None
            if kind != "macro" and (not STANDARD_CELL.fullmatch(master) or synthesized_class(master) != kind):
                return None
            return kind, "synthesized cells"
        for kind, name_rule, master_rule, what in self.rules:
            if name_rule.fullmatch(name) and master_rule.fullmatch(master) and STANDARD_CELL.fullmatch(master):
                return kind, what
        return None


def pattern(name):
    return re.sub(r"\d+", "N", name)


def table(title, notes, columns, rows):
    widths = [max(len(row[index]) for row in [columns] + rows) for index in range(len(columns))]

    def line(fill):
        return "+" + "+".join(fill * (width + 2) for width in widths) + "+"

    def cells(row):
        parts = [f" {row[0]:<{widths[0]}} "]
        parts += [f" {value:>{width}} " for value, width in zip(row[1:], widths[1:])]
        return "|" + "|".join(parts) + "|"

    text = [title, "=" * len(title), ""] + notes + ["", line("-"), cells(columns), line("=")]
    for row in rows:
        text += [cells(row), line("-")]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count a level's cells by class from synthesis to the final layout")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--stages", required=True, help="folder that holds the level's stage DEF files")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--decap-prefix", default="decap_", help="name prefix of the decoupling cells")
    arguments = parser.parse_args()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    level = arguments.level

    try:
        say(f"reading {arguments.netlist}")
        synthesized = read_netlist(arguments.netlist, level)
        classifier = Classifier(synthesized, arguments.spare_prefix, arguments.decap_prefix)
        counts = {"synthesis": collections.Counter(synthesized_class(master) for master in synthesized.values())}
        say(f"{level}: synthesis wrote {count(len(synthesized) - counts['synthesis']['macro'])} standard cells "
            f"and {count(counts['synthesis']['macro'])} macros")

        reference = dict(synthesized)
        resized = {"synthesis": 0}
        unclassified = {}
        failed_stages = 0
        previous = {name: (master, ("synthesized cells", synthesized_class(master)))
                    for name, master in synthesized.items()}

        for stage, _ in STAGES:
            path = os.path.join(arguments.stages, f"{stage}.def")
            components, declared = read_components(path, level)
            say(f"{stage}: read {count(declared)} components from {path}")

            # Classify every component
            tally = collections.Counter()
            current = {}
            lost = []
            for name, master in components.items():
                taken = classifier.classify(name, master)
                if taken is None:
                    lost.append((name, master))
                    current[name] = (master, ("unclassified", "unclassified"))
                    continue
                kind, what = taken
                tally[kind] += 1
                current[name] = (master, (what, kind))
            counts[stage] = tally
            unclassified[stage] = lost

            # Compare scan flops with the floorplan's swap rather than with synthesis
            if stage == "1_floorplan":
                swapped = 0
                for name, master in components.items():
                    if name in synthesized and synthesized[name].startswith("DFF") and master.startswith("SDF"):
                        reference[name] = master
                        swapped += 1
                say(f"{stage}: swapped {count(swapped)} flip-flops for scan flops, "
                    f"{count(tally['flop'] - swapped)} kept their master")
            resized[stage] = sum(1 for name, master in components.items()
                                 if name in reference and master != reference[name])

            # Report what the stage added and took away, rule by rule
            added = collections.Counter(current[name][1] for name in current if name not in previous)
            removed = collections.Counter(previous[name][1] for name in previous if name not in current)
            changed = sum(1 for name in current if name in previous and previous[name][0] != current[name][0])
            say(f"{stage}: {count(sum(added.values()))} cells added, {count(sum(removed.values()))} removed, "
                f"{count(changed)} given another master")
            for (what, kind), number in added.most_common():
                say(f"{stage}:   added {count(number)} {what} ({TITLES[kind].lower()})")
            for (what, kind), number in removed.most_common():
                say(f"{stage}:   removed {count(number)} {what} ({TITLES[kind].lower()})")
            previous = current

            # Count the spare islands
            spares = [(name, master) for name, master in components.items() if current[name][1][1] == "spare"]
            if spares:
                islands = collections.Counter(name[len(arguments.spare_prefix):].split("_")[0] for name, _ in spares)
                ties = sum(1 for _, master in spares if master.startswith("TIE"))
                say(f"{stage}: {count(len(spares))} spares in {len(islands)} islands of "
                    f"{min(islands.values())} to {max(islands.values())} cells, {ties} of them tie cells")

            # Hold the placed total to the DEF's own count
            placed = sum(tally[kind] for kind, _ in PLACED)
            left = declared - tally["filler"] - tally["decap"] - tally["macro"]
            verdict = "PASS" if placed == left and not lost else "FAIL"
            say(f"{stage}: {verdict} {count(declared)} components less {count(tally['filler'])} fillers, "
                f"{count(tally['decap'])} decoupling cells and {count(tally['macro'])} macros leave {count(left)}, "
                f"placed by class {count(placed)}, {count(len(lost))} unclassified")
            if verdict == "FAIL":
                failed_stages += 1
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # Build the table
    columns = ["Class", "Synthesis"] + [title for _, title in STAGES] + ["Growth"]
    order = ["synthesis"] + [stage for stage, _ in STAGES]

    def row(title, values):
        growth = values[-1] - values[0]
        return [title] + [count(value) for value in values] + [f"{growth:+,}" if growth else "0"]

    rows = [row(title, [counts[stage][kind] for stage in order]) for kind, title in PLACED]
    placed = [sum(counts[stage][kind] for kind, _ in PLACED) for stage in order]
    taps = [counts[stage]["tap"] for stage in order]
    rows.append(row("Placed", placed))
    rows.append(row("Placed, taps aside", [total - tap for total, tap in zip(placed, taps)]))
    rows.append(row("Synthesized cells resized", [resized[stage] for stage in order]))
    rows += [row(title, [counts[stage][kind] for stage in order]) for kind, title in APART]
    first = {}
    for stage, _ in STAGES:
        for name, master in unclassified[stage]:
            first.setdefault((name, master), stage)
    if first:
        rows.append(row("Unclassified", [0] + [len(unclassified[stage]) for stage, _ in STAGES]))
    notes = textwrap.wrap(
        f"Counted from {arguments.netlist} and the stage DEF files in {arguments.stages}. "
        "Placed holds every standard cell but decoupling cells and fillers, and taps aside it is "
        "sign-off's count. A synthesized cell counts as resized at a stage where its master differs "
        "from synthesis, threshold swaps included, or for a scan flop from the floorplan's.", 100)
    text = table(f"Cells of {level} by class", notes, columns, rows)
    print()
    print(text)

    # List the cells that no rule takes, each at the first stage that holds it, then by kind
    for (name, master), stage in list(first.items())[:LISTED]:
        say(f"unclassified {name} ({master}) from {stage}")
    if len(first) > LISTED:
        say(f"and {count(len(first) - LISTED)} more unclassified cells")
    kinds = collections.Counter((pattern(name), master) for name, master in first)
    for (name, master), number in kinds.most_common():
        say(f"unclassified kind {name} ({master}): {count(number)} cells")
    if first or failed_stages:
        say(f"FAIL {count(len(first))} cells that no rule classifies, {failed_stages} stages whose count "
            f"does not add up, {arguments.output} not written")
        sys.exit(1)

    with open(arguments.output, "w", encoding="utf-8") as stream:
        stream.write(text)
    say(f"PASS every cell of {level} classified at {len(STAGES)} stages, wrote {arguments.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare check on changed layouts"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


def say(text):
    print(f"spares_fail: {text}", flush=True)


def read(path):
    with open(path, encoding="utf-8") as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)


# DEF edits, one component line at a time
COMPONENT = re.compile(r"^(\s+- (\S+) (\S+) .*\+ )(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def edit_components(text, change):
    lines = text.split("\n")
    for index, line in enumerate(lines):
        found = COMPONENT.match(line)
        if found:
            lines[index] = change(found, line)
    return "\n".join(lines)


def place_line(found, status, x, y):
    return f"{found.group(1)}{status} ( {x} {y} ) {found.group(7)} ;"


def drop_from_def(text, pattern):
    # Take out matching components and nets and count each section again
    kept = []
    section = None
    skipping = False
    counts = {}
    for line in text.split("\n"):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            counts[section] = len(kept)
            kept.append(line)
            continue
        if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
        if section and words[:1] == ["-"]:
            skipping = bool(pattern.fullmatch(words[1]))
        if not skipping:
            kept.append(line)
        if section and skipping and words[-1:] == [";"]:
            skipping = False
    for section, index in counts.items():
        start = index + 1
        end = next(k for k in range(start, len(kept)) if kept[k].split()[:2] == ["END", section])
        kept[index] = f"{section} {sum(1 for line in kept[start:end] if line.split()[:1] == ['-'])} ;"
    return "\n".join(kept)


# Netlist edits on one instance statement
def instance_span(text, name):
    found = re.search(rf"^ *\S+ {re.escape(name)} \(.*?\);\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"spares_fail: no instance {name} in the netlist")
    return found


def rewrite_instance(text, name, change):
    found = instance_span(text, name)
    statement = found.group(0)
    cell = statement.split()[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))
    change(pins)
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return text[:found.start()] + f" {cell} {name} ({body});\n" + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description="Change copies of a level's final DEF, netlist and spare list, "
                                     "and require the spare check to fail on each; other options go to the check")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--islands", required=True, type=int)
    parser.add_argument("--bound", required=True)
    parser.add_argument("--out", required=True, help="folder for the changed copies and the check's logs")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--mac-strip", type=float, help="depth of the partition's MAC strip, in um")
    arguments, passed_on = parser.parse_known_args()
    if arguments.mac_strip is not None:
        passed_on += ["--mac-strip", str(arguments.mac_strip)]
    prefix = arguments.prefix
    os.makedirs(arguments.out, exist_ok=True)
    say(f"{arguments.level}: reading {arguments.def_file}, {arguments.netlist} and {arguments.spares}")
    layout = read(arguments.def_file)
    netlist = read(arguments.netlist)
    spare_list = read(arguments.spares)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))

    # Row pitch, site width and core of the rows
    rows = [tuple(int(value) for value in found) for found in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", layout, re.M)]
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    site_width = rows[0][3]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)

    # Spares of the list, by island
    header, *entries = spare_list.rstrip("\n").split("\n")
    columns = header.split("\t")
    spares = [dict(zip(columns, entry.split("\t"))) for entry in entries]
    islands = sorted({int(spare["island"]) for spare in spares})
    say(f"{len(spares)} spares in {len(islands)} islands, core ({core[0] / units:.3f}, {core[1] / units:.3f}) "
        f"to ({core[2] / units:.3f}, {core[3] / units:.3f}) um")

    def spare(island, function):
        return f"{prefix}{island}_{function}"

    cases = []

    # Unchanged files
    cases.append(("unchanged", "the unchanged files", {}, None))

    # One spare moved by a site
    moved = spare(islands[1], "nand2")

    def move_one(found, line):
        if found.group(2) != moved:
            return line
        return place_line(found, found.group(4), int(found.group(5)) + site_width, found.group(6))

    cases.append(("moved", f"{moved} moved one site to the right in the DEF",
                  {"def": edit_components(layout, move_one)},
                  r"^FAIL: every spare is FIXED on its place-stage site: 1 of \d+ moved or turned, 0 not FIXED$"))

    # One spare left free to move
    unfixed = spare(islands[2], "xor2")

    def free_one(found, line):
        return place_line(found, "PLACED", found.group(5), found.group(6)) if found.group(2) == unfixed else line

    cases.append(("unfixed", f"{unfixed} PLACED instead of FIXED in the DEF",
                  {"def": edit_components(layout, free_one)},
                  r"^FAIL: every spare is FIXED on its place-stage site: 0 of \d+ moved or turned, 1 not FIXED$"))

    # One island removed
    removed = islands[len(islands) // 2]
    pattern = re.compile(rf"{re.escape(prefix)}{removed}_\w+")
    changed_netlist = netlist
    for function in sorted({spare_row["instance"][len(f"{prefix}{removed}_"):] for spare_row in spares
                            if int(spare_row["island"]) == removed}):
        found = instance_span(changed_netlist, spare(removed, function))
        changed_netlist = changed_netlist[:found.start()] + changed_netlist[found.end():]
    changed_netlist = re.sub(rf"^ wire {re.escape(prefix)}{removed}_\w+;\n", "", changed_netlist, flags=re.M)
    cases.append(("removed", f"island {removed} taken out of the DEF and the netlist",
                  {"def": drop_from_def(layout, pattern), "netlist": changed_netlist},
                  rf"^FAIL: the DEF holds {len(islands) - 1} of {len(islands)} islands complete, 1 missing, 0 incomplete"))

    # One input left open
    untied = spare(islands[3 % len(islands)], "nor2")
    cases.append(("untied", f"input B of {untied} left open in the netlist",
                  {"netlist": rewrite_instance(netlist, untied, lambda pins: pins.pop("B"))},
                  r"^FAIL: every input of the spare gates, flops and clock gates is tied to its island's tie cell: 1 of \d+ inputs not$"))

    # One output on a net of the design
    driven = spare(islands[4 % len(islands)], "inv_large")
    net = re.search(r"^ *(?!\S+ " + re.escape(prefix) + r")\S+ \S+ \([^;]*?\.Y\(([A-Za-z_]\w*)\)\);", netlist, re.M).group(1)
    cases.append(("loaded", f"output Y of {driven} joined to the design's net {net} in the netlist",
                  {"netlist": rewrite_instance(netlist, driven, lambda pins: pins.update(Y=net))},
                  r"^FAIL: no spare output drives a net: 1 of \d+ outputs connected$"))

    # One island moved into a keep-out, in the DEF and the place list alike
    if arguments.level == "cnla_port":
        if arguments.mac_strip is None:
            raise SystemExit("spares_fail: cnla_port needs --mac-strip")
        strip = round(arguments.mac_strip * units)
        keepout = (core[0], core[3] - strip, core[2], core[3])
        keepout_name = "the MAC strip"
    else:
        found = re.search(r"^REGIONS \d+ ;\n\s+- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout, re.M)
        keepout = tuple(int(value) for value in found.groups()[1:])
        keepout_name = f"region {found.group(1)}"
    # Take the island nearest the keep-out, so that the move stays short
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    shifted = min(islands, key=lambda island: min(
        abs(float(row["x_um"]) * units - centre[0]) + abs(float(row["y_um"]) * units - centre[1])
        for row in spares if int(row["island"]) == island))
    cells = [row for row in spares if int(row["island"]) == shifted]
    left = min(round(float(row["x_um"]) * units) for row in cells)
    bottom = min(round(float(row["y_um"]) * units) for row in cells)
    top = max(round(float(row["y_um"]) * units) for row in cells) + row_height
    right = max(round(float(row["x_um"]) * units) for row in cells)
    dx = 0
    if right <= keepout[0] or left >= keepout[2]:
        dx = round(((keepout[0] + keepout[2]) / 2 - left) / site_width) * site_width
    dy = round(((keepout[1] + keepout[3]) / 2 - (bottom + top) / 2) / (2 * row_height)) * 2 * row_height
    names = {row["instance"] for row in cells}

    def shift_island(found, line):
        if found.group(2) not in names:
            return line
        return place_line(found, found.group(4), int(found.group(5)) + dx, int(found.group(6)) + dy)

    shifted_list = [header]
    for row in spares:
        if row["instance"] in names:
            row = dict(row, x_um=f"{float(row['x_um']) + dx / units:.3f}", y_um=f"{float(row['y_um']) + dy / units:.3f}")
        shifted_list.append("\t".join(row[column] for column in columns))
    cases.append(("keepout", f"island {shifted} moved by ({dx / units:.3f}, {dy / units:.3f}) um into {keepout_name}, "
                  f"in the DEF and the place list",
                  {"def": edit_components(layout, shift_island), "spares": "\n".join(shifted_list) + "\n"},
                  rf"^FAIL: every island lies in .*: 1 of {len(islands)} islands not$"))

    # Run the check on each case
    failures = 0
    for name, text, changes, expected in cases:
        folder = os.path.join(arguments.out, name)
        paths = {"def": arguments.def_file, "netlist": arguments.netlist, "spares": arguments.spares}
        for kind, content in changes.items():
            paths[kind] = os.path.join(folder, os.path.basename(paths[kind]))
            write(paths[kind], content)
        say(f"{name}: {text}{', written to ' + folder if changes else ''}")
        command = [sys.executable, CHECK, "--level", arguments.level, "--def", paths["def"], "--netlist", paths["netlist"],
                   "--spares", paths["spares"], "--islands", str(arguments.islands), "--bound", arguments.bound,
                   "--prefix", prefix] + passed_on
        result = subprocess.run(command, capture_output=True, text=True)
        write(os.path.join(arguments.out, f"{name}.log"), result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failed = [line for line in lines if line.startswith("FAIL: ")]
        for line in failed:
            say(f"{name}: check gave {line}")
        if expected is None:
            ok = result.returncode == 0 and not failed and lines and re.fullmatch(r"spares: \d+ passed, 0 failed", lines[-1])
            print(f"{'PASS' if ok else 'FAIL'}: {name}: the check passes on {text} ({lines[-1] if lines else 'no output'})", flush=True)
        else:
            ok = result.returncode == 1 and any(re.search(expected, line) for line in failed)
            print(f"{'PASS' if ok else 'FAIL'}: {name}: the check exits {result.returncode} with the expected FAIL line", flush=True)
        if not ok:
            failures += 1
            for line in (result.stdout + result.stderr).splitlines()[-6:]:
                print(f"  {line}", flush=True)
    print(f"spares_fail: {len(cases) - failures} passed, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Layer-by-layer comparison of two layouts"""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(path):
    """GDS layer and datatype to name, from the kit's layer properties"""
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name} {purpose}"
    return names


def flat_regions(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"compare: {path} has {len(tops)} top cells")
        sys.exit(1)
    top = tops[0]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return top.name, regions, layout.dbu


def main():
    parser = argparse.ArgumentParser(description="compare each layer of two GDS files")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True, help="table of the layers, changed or not")
    options = parser.parse_args()

    names = layer_names(options.layers)
    print(f"compare: reading {options.start}")
    start_top, start, dbu = flat_regions(options.start)
    print(f"compare: reading {options.final}")
    final_top, final, _ = flat_regions(options.final)
    if start_top != final_top:
        print(f"compare: top cells differ, {start_top} and {final_top}")
        sys.exit(1)

    changed = []
    rows = []
    for key in sorted(set(start) | set(final)):
        before = start.get(key, kdb.Region())
        after = final.get(key, kdb.Region())
        added = after - before
        removed = before - after
        name = names.get(key, f"{key[0]}/{key[1]}")
        area_added = added.area() * dbu * dbu
        area_removed = removed.area() * dbu * dbu
        state = "changed" if (added.count() or removed.count()) else "unchanged"
        if state == "changed":
            changed.append(name)
        rows.append((name, key[0], key[1], before.count(), after.count(), added.count(), removed.count(),
                     area_added, area_removed, state))

    with open(options.out, "w") as stream:
        stream.write("layer\tgds_layer\tdatatype\tshapes_start\tshapes_final\tadded\tremoved\t"
                     "added_um2\tremoved_um2\tstate\n")
        for row in rows:
            stream.write("%s\t%d\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.4f\t%s\n" % row)
    for row in rows:
        print("compare: %-16s %4d/%-3d %8d -> %8d shapes, %6d added, %6d removed, %s" %
              (row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[9]))
    print(f"compare: {len(changed)} of {len(rows)} layers changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
